# ==============================================================================
# place_repair.tcl  --  setup repair after detailed placement
# ==============================================================================

# Repair runs at both corners. Hold waits for the clock tree. The detailed
# placement step sets neither the dont-use list nor the setup margin, so that
# repair took sg13g2_buf_1 and repaired to zero slack (run R2).
set_dont_use $::env(DONT_USE_CELLS)
if {![info exists ::env(SETUP_SLACK_MARGIN)]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN)
}
estimate_parasitics -placement
repair_timing_helper -setup

source scripts/remove_chains.tcl
if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
}

source flow/common/place_regions.tcl
detailed_placement
optimize_mirroring

# Repair buffers come after the floorplan's supply connection
global_connect
utl::info FLW 940 "placement violations [check_placement -verbose]"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Worst paths at the slow corner
# ------------------------------------------------------------------------------
set report $::env(REPORTS_DIR)/3_place_paths.rpt
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $report

# ------------------------------------------------------------------------------
# Threshold voltage mix (ASAP7 caps SLVT at 28% of the cells)
# ------------------------------------------------------------------------------
set cells 0
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr flavours $vt }
}
dict for {vt count} $flavours {
    utl::info FLW 941 [format "%sVT %d of %d cells (%.1f%%)" $vt $count $cells [expr {100.0 * $count / $cells}]]
}
