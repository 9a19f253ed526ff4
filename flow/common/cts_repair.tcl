# ==============================================================================
# cts_repair.tcl  --  port budgets on the built tree, then repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built. The flow's SDC variable is unset by
# now, so the committed file comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------
# Nets of the built tree over CLOCK_FANOUT_LIMIT loads get a level of branch
# buffers here, ahead of legalization and routing (0 for none).
if {[info exists ::env(CLOCK_FANOUT_LIMIT)] && $::env(CLOCK_FANOUT_LIMIT) > 0} {
    source flow/common/clock_split.tcl
    set split_nets [dict create]
    split_clock_nets [ord::get_db_block] $::env(CLOCK_FANOUT_LIMIT) cts_ split_nets
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Skew
# ------------------------------------------------------------------------------
if {[info exists ::env(CLOCK_TRIM_CLOCKS)] && $::env(CLOCK_TRIM_CLOCKS) ne ""} {
    source flow/common/clock_trim.tcl
}

# ------------------------------------------------------------------------------
# Setup and hold at both corners
# ------------------------------------------------------------------------------
# The chains of rebuffer cells that setup repair leaves go, the paths that
# they held are repaired again by sizing alone, and hold comes last.
source scripts/remove_chains.tcl
repair_timing_helper -setup
if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing_helper -setup -skip_buffering
}
repair_timing_helper -hold
detailed_placement
optimize_mirroring
global_connect
utl::info FLW 951 "placement violations [check_placement -verbose]"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/4_cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/4_cts_hold_paths.rpt
