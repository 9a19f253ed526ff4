# ==============================================================================
# fanout_tree.tcl  --  nets of many loads rebuilt as balanced buffer trees
# ==============================================================================
#
# repair_design buffers a net of many loads by walking its Steiner tree and
# putting a buffer wherever slew or capacitance runs out, and ABC strings
# buffers by required time, so a net that spans a unit comes out as buffers
# in series: on the ASAP7 database of run R7, 16 deep on the segment table's
# read select and 11 on a write strobe of 1,258 loads.
#
# Every net of more than LIMIT loads (clock nets aside) whose buffer string
# is deeper than a balanced tree and its wire need (the rule of
# scripts/buffer_depth.tcl without its spare level) loses all buffers below
# it, and its loads are driven again through a tree built by bisection:
# groups of at most LEAF loads, split on the longer side of their bounding
# box at the median, each driven by a buffer at its centroid, then groups of
# at most BRANCH buffers, until one buffer is left. That one stands at the
# driver, so that a weak driver sees one input and no wire: with the top
# buffer at its loads' centroid, repair_design strung two sg13g2_buf_2
# between the driver and it on IHP. The procedures change the netlist and
# the buffers' locations only; legalization is the caller's.

proc ft_is_buffer {inst} {
    return [regexp $::fanout_tree_pattern [[$inst getMaster] getName]]
}

proc ft_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "in" && [$iterm isInputSignal]} { return $iterm }
        if {$direction eq "out" && [$iterm isOutputSignal]} { return $iterm }
    }
    error "fanout_tree: [$inst getName] has no $direction pin"
}

proc ft_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers and loads below a net, deepest string, farthest load, clock flag
proc ft_collect {net depth origin state_name} {
    upvar 1 $state_name state
    if {[$net getSigType] eq "CLOCK"} { dict set state clock 1 }
    if {$depth > [dict get $state depth]} { dict set state depth $depth }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { dict set state clock 1 }
        if {[ft_is_buffer $inst]} {
            dict lappend state buffers $inst
            set out [[ft_pin $inst out] getNet]
            if {$out ne "NULL"} { ft_collect $out [expr {$depth + 1}] $origin state }
            continue
        }
        dict lappend state loads $iterm
        lassign [ft_centre [$iterm getBBox]] x y
        set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
        if {$distance > [dict get $state span]} { dict set state span $distance }
    }
}

# Points {x y iterm}, split at the median of the longer side
proc ft_split {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [ft_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [ft_split [lrange $sorted $half end] $limit]]
}

# Driver location of a root net, or empty where a buffer drives it
proc ft_origin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[ft_is_buffer [$iterm getInst]]} { return "" }
            return [ft_centre [$iterm getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [ft_centre [$bterm getBBox]] }
    }
    return ""
}

# Replaces the buffers below one net by a tree. Returns the buffers added.
proc ft_rebuild {block net state origin master leaf branch prefix} {
    set points {}
    foreach iterm [dict get $state loads] {
        lappend points [list {*}[ft_centre [$iterm getBBox]] $iterm]
        $iterm disconnect
    }
    foreach inst [dict get $state buffers] {
        set out [[ft_pin $inst out] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { $iterm disconnect }
        }
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }

    # New levels, from the loads upwards. A cell and a net of one name would
    # clash in the Verilog netlist, which has one name space for both.
    set width [$master getWidth]
    set height [$master getHeight]
    set limit $leaf
    set added {}
    while {[llength $points] > 1} {
        set next {}
        set top [expr {[llength $points] <= $limit}]
        foreach group [ft_split $points $limit] {
            set sx 0
            set sy 0
            foreach point $group {
                incr sx [lindex $point 0]
                incr sy [lindex $point 1]
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            if {$top} { lassign $origin cx cy }
            set index [llength $added]
            set name ${prefix}_buf_$index
            set net_name ${prefix}_net_$index
            while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL" ||
                   [$block findInst $net_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
                append name _
                append net_name _
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
            $inst setPlacementStatus PLACED
            set new_net [odb::dbNet_create $block $net_name]
            $new_net setSigType SIGNAL
            [ft_pin $inst out] connect $new_net
            foreach point $group {
                [lindex $point 2] connect $new_net
            }
            lappend next [list $cx $cy [ft_pin $inst in]]
            lappend added $inst
        }
        set points $next
        set limit $branch
    }
    foreach point $points {
        [lindex $point 2] connect $net
    }
    return $added
}

# Every root net over the limit whose string is deeper than it needs.
# Returns the buffers added.
proc build_fanout_trees {pattern master_name limit leaf branch spacing_um} {
    set ::fanout_tree_pattern $pattern
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "fanout_tree: no cell $master_name" }

    # Roots and their trees are found before the first rebuild changes them
    set work {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set origin [ft_origin $net]
        if {$origin eq ""} continue
        set state [dict create buffers {} loads {} depth 0 span 0 clock 0]
        ft_collect $net 0 $origin state
        set loads [llength [dict get $state loads]]
        if {[dict get $state clock] || $loads <= $limit || [llength [dict get $state buffers]] == 0} continue
        set levels [expr {max(0, int(ceil(log(double($loads) / $leaf) / log($branch))))}]
        set needed [expr {$levels + 1 + int(floor([dict get $state span] / $dbu / $spacing_um))}]
        if {[dict get $state depth] <= $needed} continue
        lappend work [list $net $state $origin $needed]
    }

    set added {}
    set index 0
    foreach item $work {
        lassign $item net state origin needed
        set name [$net getName]
        set new [ft_rebuild $block $net $state $origin $master $leaf $branch fanout_tree_$index]
        utl::info FLW 985 [format "fanout tree %s: %d loads over %.0f um, %d buffers up to %d deep (need %d) replaced by %d" \
            $name [llength [dict get $state loads]] [expr {[dict get $state span] / $dbu}] \
            [llength [dict get $state buffers]] [dict get $state depth] $needed [llength $new]]
        lappend added {*}$new
        incr index
    }
    utl::info FLW 986 "fanout trees: [llength $work] nets rebuilt, [llength $added] buffers added"
    return $added
}
