# ==============================================================================
# eco.tcl  --  last timing repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global routes for the resizer
# ------------------------------------------------------------------------------
# The resizer estimates the nets that it changes from the global router's own
# routes, which a loaded database lacks (RSZ-0074), so the design is routed
# globally again. The detailed wires stay as they are. Extraction is left to
# the final report, because it drops the router's patches from the wires.
# The router's pin access is not set up here: with it, the resizer's first
# changes crashed the pin access update (signal 11 in FlexPA on IHP).
remove_fillers
source_step_tcl PRE GLOBAL_ROUTE
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Cells are recorded first, so that the nets of every new, resized or moved
# cell can be routed again afterwards. Setup is repaired by sizing alone.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
if {$::env(ECO_SETUP)} {
    repair_timing -setup -skip_buffering -setup_margin 0 -verbose
} else {
    utl::info FLW 971 "eco: setup is not repaired (ECO_SETUP = 0)"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect

set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
global_route -end_incremental

# The detailed wires of those nets go after the global routes are updated.
# Destroyed before, they stopped the update with signal 11 on IHP.
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 970 "eco: [dict size $changed] nets routed again"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# With no net changed, the routed wires stand and the router is not run.
if {[dict size $changed] > 0} {
    set route_args {}
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
