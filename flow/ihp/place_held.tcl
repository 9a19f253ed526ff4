# ==============================================================================
# place_held.tcl  --  held read registers beside their tables
# ==============================================================================

# Global placement put u_access/segment_held[0] beside read_data, 420 um
# east of the segment table, and the table's read value crossed 14
# repeaters to it: -0.049 ns at the ECO of run R10, which sizing could not
# mend. Each held register of the segment and level tables, with the
# single-load cells of u_access that feed its D pin, moves to the driver of
# the value that it holds, the one single-load net that enters the cone
# from outside u_access (the enable comes from a tree). It runs after the spread of place_spread.tcl,
# which had taken segment_held[0..2] back to x = 817 to 824 um when the
# move came right after global placement. Legalization and repair follow.

set block [ord::get_db_block]
set moved 0

proc held_driver_iterm {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return $other }
    }
    return ""
}

foreach inst [$block getInsts] {
    if {![regexp {^u_access/(segment|level)_held\\?\[} [$inst getName]]} continue
    set cone [list $inst]
    set sources {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} { lappend pending $iterm }
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending sink]
        set driver [held_driver_iterm $sink]
        if {$driver eq ""} continue
        set cell [$driver getInst]
        if {$cell in $cone} continue
        set loads [expr {[llength [[$driver getNet] getITerms]] - 1}]
        if {[string match u_access/* [$cell getName]] && $loads == 1 &&
            ![[$cell getMaster] isSequential]} {
            lappend cone $cell
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} { lappend pending $input }
            }
        } elseif {![string match u_access/* [$cell getName]] && $loads == 1} {
            lappend sources [$cell getLocation]
        }
    }
    if {[llength $sources] != 1} continue
    lassign [lindex $sources 0] x y
    foreach cell $cone {
        $cell setLocation $x $y
    }
    incr moved
}
utl::info FLW 990 "held registers: $moved moved beside their table's read driver"
