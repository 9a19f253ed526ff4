# ==============================================================================
# clock_trim.tcl  --  early clock leaves delayed to the tree's latest
# ==============================================================================

# The tree builder balances gated against free branches only coarsely: on
# ASAP7 the registers behind the register bank's gate arrived 20 ps before
# the rest, and on IHP a few free leaves 0.1 ns before, which put the skew
# over the specification's 5% of the period. Each leaf net whose earliest
# register lies more than CLOCK_TRIM_WINDOW (ns) before the latest one, and
# whose latest lies more than half of it before, gets one CLOCK_TRIM_CELL in
# front of its registers, up to two rounds. Arrivals are the late ones at
# the slow corner, on placement estimates.

proc trim_arrivals {clock} {
    sta::worst_slack_cmd max
    set leaves [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [[$pin instance] cell]
        if {[string match -nocase "*ICG*" [$cell name]] || [string match "*lgcp*" [$cell name]]} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend leaves [[$iterm getNet] getName] [list [$path arrival] $iterm $pin]
    }
    return $leaves
}

proc trim_spread {leaves} {
    set times {}
    if {[dict size $leaves] == 0} {
        error "clock trim: no register arrivals found"
    }
    dict for {net sinks} $leaves {
        foreach sink $sinks { lappend times [lindex $sink 0] }
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set block  [ord::get_db_block]
set window [expr {$::env(CLOCK_TRIM_WINDOW) * 1e-9}]
set count  0
foreach clock $::env(CLOCK_TRIM_CLOCKS) {
    for {set round 1} {$round <= 2} {incr round} {
        set leaves [trim_arrivals $clock]
        lassign [trim_spread $leaves] earliest latest
        utl::info FLW 955 [format "clock trim: %s round %d, arrivals %.3f to %.3f ns" \
            $clock $round [expr {$earliest * 1e9}] [expr {$latest * 1e9}]]
        set trimmed 0
        dict for {name sinks} $leaves {
            set times [lmap sink $sinks { lindex $sink 0 }]
            if {[tcl::mathfunc::min {*}$times] >= $latest - $window} continue
            if {[tcl::mathfunc::max {*}$times] >= $latest - $window / 2} continue
            set x 0
            set y 0
            foreach sink $sinks {
                set box [[[lindex $sink 1] getInst] getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set dbu [$block getDbUnitsPerMicron]
            set location [list [expr {double($x) / [llength $sinks] / $dbu}] [expr {double($y) / [llength $sinks] / $dbu}]]
            insert_buffer -load_pins [lmap sink $sinks { lindex $sink 2 }] \
                -buffer_cell [lindex [get_lib_cells $::env(CLOCK_TRIM_CELL)] 0] \
                -location $location -buffer_name clock_trim_$count -net_name clock_trim_net_$count
            [[lindex $sinks 0 1] getNet] setSigType CLOCK
            incr count
            incr trimmed
        }
        if {$trimmed == 0} break
        estimate_parasitics -placement
    }
    lassign [trim_spread [trim_arrivals $clock]] earliest latest
    utl::info FLW 956 [format "clock trim: %s, %d leaves delayed, arrivals %.3f to %.3f ns" \
        $clock $count [expr {$earliest * 1e9}] [expr {$latest * 1e9}]]
}
