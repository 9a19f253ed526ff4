# ==============================================================================
# pdn.tcl  --  SG13G2 grid: rails on Metal1, straps on TopMetal1 and TopMetal2
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# Metal1 to Metal5 carry signals. TopMetal1 straps reach the rails through a
# stack at every crossing, and the block's supply pins are on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 37.8 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -spacing 2.2 -pitch 37.8 -offset 10.0

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
