# ==============================================================================
# clock_split.tcl  --  clock nets split at the fanout limit
# ==============================================================================

# IHP's Liberty limits every pin to a fanout of 8, and the tree builder gave
# the root of the fab_clk tree 32 leaf buffers (run R2). A clock net's loads
# are split by halving along their wider spread until each group has at most
# the limit, and each group gets a buffer of the driver's own type at its
# centre. Every branch gains the same one stage, so the tree stays balanced.
proc clock_groups {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs {}; set ys {}
    foreach load $loads { lappend xs [lindex $load 1]; lappend ys [lindex $load 2] }
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [clock_groups [lrange $sorted $half end] $limit]]
}

proc split_clock_nets {block limit prefix changed_var} {
    upvar $changed_var changed
    set count 0
    foreach net [$block getNets] {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                                           [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {$driver eq "" || [llength $loads] <= $limit} continue
        if {[$net getSigType] ne "CLOCK" && ![string match clkbuf* [[$driver getInst] getName]]} continue
        set master [[$driver getInst] getMaster]
        set in ""; set out ""
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getIoType] eq "INPUT"} { set in [$mterm getName] }
            if {[$mterm getIoType] eq "OUTPUT"} { set out [$mterm getName] }
        }
        foreach group [clock_groups $loads $limit] {
            set name "${prefix}clkbuf_$count"
            set x 0; set y 0
            foreach load $group { incr x [lindex $load 1]; incr y [lindex $load 2] }
            set n [llength $group]
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$x / $n - [$master getWidth] / 2}] [expr {$y / $n}]
            $inst setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${prefix}clknet_$count"]
            $branch setSigType CLOCK
            [$inst findITerm $in] connect $net
            [$inst findITerm $out] connect $branch
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            dict set changed [$branch getName] $branch
            incr count
        }
        dict set changed [$net getName] $net
        utl::info FLW 972 "clock split: [$net getName] had [llength $loads] loads, now [llength [clock_groups $loads $limit]] branch buffers"
    }
    return $count
}
