# ==============================================================================
# pdn.tcl  --  ASAP7 grid: rails on M1 and M2, straps on M9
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
# M1 to M7 carry signals, so the straps stand on M9 and reach the rails
# through a stack at every crossing. The block's supply pins are on M9.
# M8 runs along the rails, and pdngen drops the stacks of every rail within
# about a micron of an M8 strap (PDN-0178, PDN-0179), so M8 carries no straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}
