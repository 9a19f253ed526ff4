# ==============================================================================
# place_held.tcl  --  held read registers beside their tables
# ==============================================================================

# Global placement put u_access/segment_held[0] beside read_data, 420 um
# east of the segment table, and the table's read value crossed 14
# repeaters to it: -0.049 ns at the ECO of run R10, which sizing could not
# mend. Each held register of the segment and level tables, with the
# single-load cells of u_access that feed its D pin, moves to the driver of
# the value that it holds, the one single-load net that enters the cone
# from outside u_access (the enable comes from a tree). It runs after the
# spread of place_spread.tcl, which had taken segment_held[0..2] back to
# x = 817 to 824 um when the move came right after global placement.
# Legalization and repair follow.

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

# A buffer goes, and its loads take its input net
proc held_remove_buffer {inst} {
    set in_net ""
    set out_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
    }
    set loads [lmap iterm [$out_net getITerms] {
        expr {[$iterm getInst] eq $inst ? [continue] : $iterm}
    }]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { $iterm disconnect }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# The repeaters that design repair put on the long wire to the register
# would stand in one spot once it moves, so they go.
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^u_access/(segment|level)_held\\?\[} [$inst getName]]} continue
    set cone [list $inst]
    set repeaters {}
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
        if {$cell in $cone || $cell in $repeaters} continue
        set loads [expr {[llength [[$driver getNet] getITerms]] - 1}]
        if {$loads != 1} continue
        if {[regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
            lappend repeaters $cell
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} { lappend pending $input }
            }
        } elseif {[string match u_access/* [$cell getName]] && ![[$cell getMaster] isSequential]} {
            lappend cone $cell
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} { lappend pending $input }
            }
        } elseif {![string match u_access/* [$cell getName]]} {
            lappend sources [$cell getLocation]
        }
    }
    if {[llength $sources] != 1} continue
    foreach cell $repeaters {
        held_remove_buffer $cell
        incr removed
    }
    lassign [lindex $sources 0] x y
    foreach cell $cone {
        $cell setLocation $x $y
    }
    incr moved
}
utl::info FLW 990 "held registers: $moved moved beside their table's read driver, $removed repeaters removed"
