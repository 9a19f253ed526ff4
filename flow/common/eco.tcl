# ==============================================================================
# eco.tcl  --  last repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/common/clock_split.tcl

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The incremental global route that follows the changes needs the global
# router's own routes, which a loaded database lacks (RSZ-0074), so the design
# is routed globally again. The detailed wires stay as they are. Every net
# takes its extracted parasitics (eco_extract.tcl, a session of its own).
# Global-route estimates are not made: read after them, the extracted values
# stopped repair_design with EST-0104 (inconsistent parasitics state). A net
# that the ECO changes is then timed by the wire-load model (EST-0027) until
# the final extraction.
# The router's pin access is not set up here: with it, the resizer's first
# changes crashed the pin access update (signal 11 in FlexPA on IHP).
remove_fillers
source_step_tcl PRE GLOBAL_ROUTE
global_route -congestion_iterations 30
foreach corner [sta::scenes] {
    set spef $::env(RESULTS_DIR)/5_route_$corner.spef
    if {![file exists $spef]} {
        set spef $::env(RESULTS_DIR)/5_route.spef
    }
    read_spef -corner $corner $spef
}
eco_report "extracted parasitics"


# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Cells are recorded first, so that the nets of every new, resized or moved
# cell can be routed again afterwards. Setup is repaired by sizing alone, to a
# margin that covers the gap between the platform's extraction rules and the
# kit's (ECO_SETUP_MARGIN).
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set changed [dict create]

global_route -start_incremental
if {$::env(ECO_CLOCK_FANOUT) > 0} {
    split_clock_nets $block $::env(ECO_CLOCK_FANOUT) eco_ changed
}
# The nets that repair_design makes are timed by the wire-load model, which
# gives them no wire. On IHP its 14 new buffers met 279 to 326 fF of routed
# wire, and sign-off read the worst setup path 0.9 ns worse, and 1.5 ns worse
# with sg13g2_buf_1 and buf_2 barred (run R2), so IHP leaves it out
# (ECO_REPAIR_DESIGN = 0). ECO_DONT_USE bars buffers from this repair.
if {$::env(ECO_REPAIR_DESIGN)} {
    if {[info exists ::env(ECO_DONT_USE)] && $::env(ECO_DONT_USE) ne ""} {
        set_dont_use [get_lib_cells $::env(ECO_DONT_USE)]
    }
    repair_design -verbose
    if {[info exists ::env(ECO_DONT_USE)] && $::env(ECO_DONT_USE) ne ""} {
        unset_dont_use [get_lib_cells $::env(ECO_DONT_USE)]
    }
}
# A swapped pin keeps the extracted parasitics of the old pin, so the round
# read its pin swaps about 20 ps kinder than the extraction after routing
# (run R7). Setup is repaired by sizing alone, so that every changed net
# is one whose driver or load changed size.
if {$::env(ECO_SETUP)} {
    repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
} else {
    utl::info FLW 971 "eco: setup is not repaired (ECO_SETUP = 0)"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Only new and resized cells move in legalization: the others are locked.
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
# With ECO_REROUTE = 1 every signal net is routed again from the updated
# global routes: on IHP, 1,919 resized cells left 3,336 nets to reroute, and
# the router, working around the old wires, went from 42,402 violations to
# 3,494 in six passes (run R2), where the first full route had reached none.
if {$::env(ECO_REROUTE)} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 970 "eco: [dict size $changed] nets routed again"
eco_report "after repair, changed nets by wire load"

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# With no net changed, the routed wires stand and the router is not run.
# Antenna repair follows as in the flow's own routing step.
if {[dict size $changed] > 0} {
    set route_args {}
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend route_args -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

    # The router can stop with DRT-1231 on a pin of a net that the ECO left
    # alone, next to a new cell (ASAP7, run R3). That net's wires go too, and
    # the router runs again, up to five times.
    proc eco_detailed_route {block route_args} {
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
            if {$inst eq "NULL"} { error "eco: no instance for pin $pin_name" }
            set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
            utl::info FLW 973 "eco: [$net getName] routed again for pin access of $pin_name"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        error "eco: the router stopped on pin access five times"
    }

    eco_detailed_route $block $route_args
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        eco_detailed_route $block $route_args
        incr rounds
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
