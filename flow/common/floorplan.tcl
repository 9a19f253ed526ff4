# ==============================================================================
# floorplan.tcl  --  scan swap and regions after the floorplan
# ==============================================================================

source scripts/scan_swap.tcl

source flow/common/regions.tcl
