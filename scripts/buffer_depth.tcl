# ==============================================================================
# buffer_depth.tcl  --  buffer strings on nets of many loads
# ==============================================================================
#
# A net is followed from its driver through every buffer to the cells that
# are not buffers (its loads). Its depth is the longest string of buffers
# from the driver to a load. A tree of groups of at most LEAF loads, with at
# most BRANCH buffers under each buffer above them, reaches N loads in
#   ceil(log_BRANCH(N / LEAF)) + 1
# levels. A wire needs a repeater every SPACING_UM (the longest wire that
# repair_design leaves unbuffered), so the driver's farthest load, at a
# Manhattan distance D, adds floor(D / SPACING_UM). One more level is allowed
# for a hold or port buffer at either end:
#   allowed = ceil(log_BRANCH(N / LEAF)) + 1 + floor(D / SPACING_UM) + 1
# A net of more than LIMIT loads fails where its depth exceeds that. Clock
# nets, whose trees the clock tree builder makes and sign-off judges, are
# left out.

foreach name {ODB KIT LIMIT LEAF BRANCH SPACING_UM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "buffer_depth: FAIL, $name is not set"
        exit 1
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "buffer_depth: FAIL, no block in $::env(ODB)"
    exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

switch $::env(KIT) {
    asap7   { set buffer_pattern {^(BUF|HB)[^_]*_ASAP7} }
    ihp     { set buffer_pattern {^sg13g2_(buf|dlygate)} }
    default { puts "buffer_depth: FAIL, unknown kit $::env(KIT)"; exit 1 }
}

proc is_buffer {inst} {
    global buffer_pattern
    return [regexp $buffer_pattern [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads, deepest string and farthest load below a net
proc walk {net depth origin} {
    upvar 1 loads loads deepest deepest farthest farthest clock clock
    if {[$net getSigType] eq "CLOCK"} { set clock 1 }
    if {$depth > $deepest} { set deepest $depth }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
        if {[is_buffer $inst]} {
            set out [output_net $inst]
            if {$out ne "NULL"} { walk $out [expr {$depth + 1}] $origin }
            continue
        }
        incr loads
        lassign [pin_point $iterm] x y
        set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
        if {$distance > $farthest} { set farthest $distance }
    }
}

# ------------------------------------------------------------------------------
# Roots: nets driven by a cell that is not a buffer, or by an input port
# ------------------------------------------------------------------------------
set limit   $::env(LIMIT)
set leaf    $::env(LEAF)
set branch  $::env(BRANCH)
set spacing $::env(SPACING_UM)
set rows {}
set failed 0
set roots 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set origin {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[is_buffer [$iterm getInst]]} { set origin skip } else { set origin [pin_point $iterm] }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            set origin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {$origin eq "" || $origin eq "skip"} continue
    incr roots
    set loads 0
    set deepest 0
    set farthest 0
    set clock 0
    walk $net 0 $origin
    if {$clock || $loads <= $limit} continue
    set span [expr {$farthest / $dbu}]
    set levels [expr {int(ceil(log(double($loads) / $leaf) / log($branch)))}]
    if {$levels < 0} { set levels 0 }
    set allowed [expr {$levels + 1 + int(floor($span / $spacing)) + 1}]
    set verdict [expr {$deepest > $allowed ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} { incr failed }
    lappend rows [list [$net getName] $loads $deepest $allowed $span $verdict]
}

# ------------------------------------------------------------------------------
# Report, deepest first
# ------------------------------------------------------------------------------
if {$roots == 0} {
    puts "buffer_depth: FAIL, no signal nets in $::env(ODB)"
    exit 1
}
puts [format "%-44s %6s %6s %8s %9s  %s" net loads depth allowed span_um verdict]
foreach row [lsort -integer -decreasing -index 2 $rows] {
    lassign $row name loads deepest allowed span verdict
    puts [format "%-44s %6d %6d %8d %9.1f  %s" $name $loads $deepest $allowed $span $verdict]
}
puts [format "buffer_depth: %d nets of more than %d loads, %d deeper than allowed (leaf %d, branch %d, spacing %g um)" \
    [llength $rows] $limit $failed $leaf $branch $spacing]
if {$failed > 0} {
    puts "buffer_depth: FAIL"
    exit 1
}
puts "buffer_depth: passed"
