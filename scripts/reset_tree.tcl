# ==============================================================================
# reset_tree.tcl  --  a reset net's repair buffers rebuilt as a balanced tree
# ==============================================================================
#
# repair_design buffers a net of many loads by walking its Steiner tree and
# putting a buffer wherever slew or capacitance runs out, so a net that spans
# a unit comes out as buffers in series. On the ASAP7 database of run R7 the
# synchronous reset core_reset crossed five load_slew buffers to its inverter
# in u_correct, and the inverted net nine more in series, each with 30 to 89
# loads, to the segment table: 0.60 ns from the reset register to the last
# table entry, and sign-off read setup -13.0 ps there after the second ECO.
#
# rebuild_reset_tree takes the net, and every net that one of its loads
# drives through a single inverter or buffer that is not a repair buffer,
# collects the repair buffers below each (buffer cells named load_slew,
# max_cap, max_length, fanout, wire, split, rebuffer or clone), and where
# they stand at least DEPTH deep, removes them and drives the loads again through a tree built by
# bisection: groups of at most LEAF loads, split on the longer side of their
# bounding box at the median, each driven by a buffer at its centroid; the
# buffers again in groups of at most MID, until the driver has at most ROOT.
# Hold buffers and logic stay as loads. A tree with a port on it is left
# alone. The procedures change the database only; placement and routing are
# the caller's.

proc rt_is_repair_buffer {inst} {
    set base [lindex [split [$inst getName] /] end]
    if {![regexp {^(load_slew|max_cap|max_length|fanout|wire|split|rebuffer|clone)[0-9]+$} $base]} {
        return 0
    }
    # A clone of an inverter has one input and one output too
    if {![regexp {^(BUF|sg13g2_buf)} [[$inst getMaster] getName]]} {
        return 0
    }
    set ins 0
    set outs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr ins }
        if {[$iterm isOutputSignal]} { incr outs }
    }
    return [expr {$ins == 1 && $outs == 1}]
}

proc rt_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "in" && [$iterm isInputSignal]} { return $iterm }
        if {$direction eq "out" && [$iterm isOutputSignal]} { return $iterm }
    }
    error "reset_tree: [$inst getName] has no $direction pin"
}

# Repair buffers and final loads below a net, with the depth in buffers
proc rt_collect {net depth bufs_name sinks_name depth_name} {
    upvar 1 $bufs_name bufs $sinks_name sinks $depth_name deepest
    if {[llength [$net getBTerms]] > 0} {
        error "reset_tree: net [$net getName] reaches a port"
    }
    if {$depth > $deepest} { set deepest $depth }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[rt_is_repair_buffer $inst]} {
            lappend bufs $inst
            set out [[rt_pin $inst out] getNet]
            if {$out ne "NULL"} {
                rt_collect $out [expr {$depth + 1}] bufs sinks deepest
            }
        } else {
            lappend sinks $iterm
        }
    }
}

proc rt_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points {x y iterm}, split at the median of the longer side
proc rt_split {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [rt_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [rt_split [lrange $sorted $half end] $limit]]
}

# Rebuilds the tree below one net where its repair buffers stand at least
# min_depth deep. Returns {removed added depth_before depth_after loads}.
proc rt_rebuild {block net master leaf mid root min_depth prefix} {
    set bufs {}
    set sinks {}
    set deepest 0
    rt_collect $net 0 bufs sinks deepest
    if {[llength $bufs] == 0 || $deepest < $min_depth} {
        return [list 0 0 $deepest 0 [llength $sinks]]
    }
    # Old buffers and their nets go; the loads are disconnected first.
    set points {}
    foreach iterm $sinks {
        lappend points [list {*}[rt_centre $iterm] $iterm]
        $iterm disconnect
    }
    set removed [llength $bufs]
    foreach inst $bufs {
        set out [[rt_pin $inst out] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { $iterm disconnect }
        }
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }
    # New levels, from the loads upwards
    set width [$master getWidth]
    set height [$master getHeight]
    set limit $leaf
    set added 0
    set levels 0
    while {[llength $points] > $root} {
        set next {}
        foreach group [rt_split $points $limit] {
            set sx 0
            set sy 0
            foreach point $group {
                incr sx [lindex $point 0]
                incr sy [lindex $point 1]
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            # A cell and a net of one name would clash in the Verilog netlist,
            # which has one name space for both.
            set name ${prefix}_buf_$added
            set net_name ${prefix}_net_$added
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
            [rt_pin $inst out] connect $new_net
            foreach point $group {
                [lindex $point 2] connect $new_net
            }
            lappend next [list $cx $cy [rt_pin $inst in]]
            incr added
        }
        set points $next
        set limit $mid
        incr levels
    }
    foreach point $points {
        [lindex $point 2] connect $net
    }
    return [list $removed $added $deepest $levels [llength $sinks]]
}

# The reset net and the nets of its single inverters and buffers. Returns
# the names of the rebuilt root nets.
proc rebuild_reset_tree {net_name master_name leaf mid root min_depth} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "reset_tree: no net $net_name" }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "reset_tree: no cell $master_name" }

    # The inverted copies are found before the first rebuild changes the net.
    set bufs {}
    set sinks {}
    set deepest 0
    rt_collect $net 0 bufs sinks deepest
    set roots [list $net]
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set master_of [[$inst getMaster] getName]
        if {![regexp {^(INV|CKINV|BUF|HB)} $master_of] && ![string match "sg13g2_inv*" $master_of] &&
            ![string match "sg13g2_buf*" $master_of]} continue
        set out [[rt_pin $inst out] getNet]
        if {$out ne "NULL"} { lappend roots $out }
    }
    set rebuilt {}
    set index 0
    foreach root_net $roots {
        set name [$root_net getName]
        lassign [rt_rebuild $block $root_net $master $leaf $mid $root $min_depth reset_tree_${index}] \
            removed added before after loads
        if {$removed > 0} {
            utl::info FLW 980 [format "reset tree %s: %d loads, %d repair buffers in up to %d levels removed, %d buffers in %d levels added" \
                $name $loads $removed $before $added $after]
            lappend rebuilt $name
        } else {
            utl::info FLW 981 [format "reset tree %s: %d loads, repair buffers %d levels deep, left as it is" $name $loads $before]
        }
        incr index
    }
    return $rebuilt
}
