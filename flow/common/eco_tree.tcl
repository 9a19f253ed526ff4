# ==============================================================================
# eco_tree.tcl  --  the reset net's buffers rebuilt on the routed database
# ==============================================================================
#
# A round of its own after the ECO rounds (stage eco3): the repair buffers
# in series on the reset net and its inverted copies go, a balanced tree of
# ECO_TREE_CELL takes their loads (scripts/reset_tree.tcl), the new buffers
# are legalized with every other cell locked, and the nets whose pins
# changed are routed again. Nothing else is sized or repaired here; the
# timing reports of this session use placement estimates for every net, to
# compare the reset paths before and after, and sign-off judges the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source scripts/reset_tree.tcl

proc tree_report {label} {
    puts "eco_tree: $label"
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
    report_checks -through [get_nets $::env(ECO_TREE_NET)] -path_delay max -format end -group_path_count 5
}

# The incremental global route needs the global router's routes, which a
# loaded database lacks, so the design is routed globally again first (as
# in eco.tcl). The detailed wires stay.
remove_fillers
source_step_tcl PRE GLOBAL_ROUTE
global_route -congestion_iterations 30
tree_report "before, placement estimates"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set changed [dict create]

global_route -start_incremental
# The root nets keep their driver and lose their loads: they are routed again.
foreach name [rebuild_reset_tree $::env(ECO_TREE_NET) $::env(ECO_TREE_CELL) $::env(ECO_TREE_LEAF) \
                  $::env(ECO_TREE_MID) $::env(ECO_TREE_ROOT) $::env(ECO_TREE_DEPTH)] {
    dict set changed $name [$block findNet $name]
}
if {[dict size $changed] == 0} {
    error "eco_tree: the tree of $::env(ECO_TREE_NET) holds no repair buffers $::env(ECO_TREE_DEPTH) deep, so there is nothing to rebuild"
}

# New buffers inside a fence join its group (as in placement), and only they
# move in legalization.
source flow/common/place_regions.tcl
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

set moved 0
set worst_move 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
utl::info FLW 982 "eco_tree: $moved new or moved cells"
global_route -end_incremental

dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 983 "eco_tree: [dict size $changed] nets routed again"
tree_report "after, placement estimates"

# ------------------------------------------------------------------------------
# Routing of the changed nets, as in eco.tcl
# ------------------------------------------------------------------------------
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_eco_tree_drc.rpt -verbose 1

proc tree_detailed_route {block route_args} {
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        if {!$failed} { return }
        if {![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
            error $message
        }
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { error "eco_tree: no instance for pin $pin_name" }
        set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
        utl::info FLW 984 "eco_tree: [$net getName] routed again for pin access of $pin_name"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    error "eco_tree: the router stopped on pin access five times"
}

tree_detailed_route $block $route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    tree_detailed_route $block $route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_tree_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
