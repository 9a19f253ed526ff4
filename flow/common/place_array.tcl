# ==============================================================================
# place_array.tcl  --  register tables placed as rows of entries
# ==============================================================================

# Each entry of a gated register table has its own clock gate, and its bits
# are read by one multiplexer per bit. Left to the placer, the bits of all
# entries gather by bit, so that the 64 gated clock nets of the level table
# each spread over the whole 40 x 30 um table and crossed one another (1,623
# of 1,992 routing violations in run R2). Each entry is placed here as one
# row of flops with its gate in the middle, and each bit as one column. Like
# the slice registers, they stay FIRM, and the read logic gathers around them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set rows  [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
set site  [[[lindex $rows 0 0] getSite] getWidth]
set row_x [lindex [[lindex $rows 0 0] getOrigin] 0]

# ------------------------------------------------------------------------------
# Occupied spans per row
# ------------------------------------------------------------------------------
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[[lindex $rows 0 0] getSite] getHeight]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc array_slot {taken_var y x width} {
    upvar $taken_var taken
    set spans {}
    if {[dict exists $taken $y]} { set spans [dict get $taken $y] }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set x [lindex $span 1]
                set moved 1
            }
        }
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    return $x
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
set row_step    $::env(ARRAY_ROW_STEP)
set pitch_sites $::env(ARRAY_PITCH_SITES)
set ::array_cells {}

set outlines {}

foreach unit $::env(ARRAY_UNITS) {
    set gates   [dict create]
    set selects [dict create]
    set bits    [dict create]
    set bit_x   [dict create]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![regexp "^${unit}/g_entry\\\\\\\[(\\d+)\\\\\\\]\\.(.+)\$" [$inst getName] -> entry rest]} continue
        lassign [$inst getLocation] x y
        if {[string match "u_gate/*" $rest]} {
            dict set gates $entry $inst
        } elseif {[regexp {^([a-z_]+_entry)\\\[(\d+)\\\]} $rest -> register bit] && [[$inst getMaster] isSequential]} {
            dict set bits $entry "$register $bit" $inst
            dict lappend bit_x "$register $bit" $x
            lappend xs $x
            lappend ys $y
        } elseif {[[$inst getMaster] isSequential]} {
            dict lappend selects $entry $inst
        }
    }
    set entries [lsort -integer [dict keys $gates]]
    if {[llength $entries] == 0 || [llength $xs] == 0} {
        error "place_array: no gated entries found in $unit"
    }

    # Columns in the order the placer gave the bits, gate and select flops
    # mid-row; an entry wider than ARRAY_MAX_COLUMNS takes several rows
    set order [lsort -real -index 1 [lmap {bit x_list} $bit_x {
        list $bit [expr {[tcl::mathop::+ {*}$x_list] / double([llength $x_list])}]
    }]]
    set order [lmap item $order { lindex $item 0 }]
    set select_count [llength [dict get $selects [lindex $entries 0]]]
    set columns [lmap bit $order { list bit $bit }]
    for {set index 0} {$index < $select_count} {incr index} {
        lappend columns [list select $index]
    }
    set per_row [expr {min($::env(ARRAY_MAX_COLUMNS), [llength $columns] + 1)}]
    set middle [expr {[llength $columns] / 2}]
    set columns [linsert $columns [expr {min($middle, $per_row / 2)}] {gate {}}]
    set sub_rows {}
    for {set index 0} {$index < [llength $columns]} {incr index $per_row} {
        lappend sub_rows [lrange $columns $index [expr {$index + $per_row - 1}]]
    }

    # Table outline around the placer's centre of its flops, clear of the
    # tables placed before
    set pitch  [expr {$pitch_sites * $site}]
    set width  [expr {$per_row * $pitch}]
    set height [expr {[llength $entries] * [llength $sub_rows] * $row_step}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set bound_left  [$core xMin]
    set bound_right [$core xMax]
    set group [[dict get $gates [lindex $entries 0]] getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        set fence [lindex [[$group getRegion] getBoundaries] 0]
        set bound_left  [expr {max($bound_left, [$fence xMin])}]
        set bound_right [expr {min($bound_right, [$fence xMax])}]
    }
    set x_left [expr {$centre_x - $width / 2}]
    set x_left [expr {max($x_left, $bound_left + 2 * $pitch)}]
    set x_left [expr {min($x_left, $bound_right - $width - 2 * $pitch)}]
    if {$x_left < $bound_left} {
        error "place_array: the $unit table is wider than its region"
    }
    set x_left [expr {$row_x + (($x_left - $row_x) / $site) * $site}]
    set row_count [llength $rows]
    set first [expr {$row_count / 2}]
    for {set index 0} {$index < $row_count} {incr index} {
        if {[lindex $rows $index 1] >= $centre_y} { set first $index; break }
    }
    set first [expr {max(1, min($first - $height / 2, $row_count - $height - 1))}]
    foreach outline $outlines {
        lassign $outline other_first other_last other_left other_right
        if {$x_left >= $other_right || $x_left + $width <= $other_left} continue
        if {$first > $other_last || $first + $height - 1 < $other_first} continue
        if {$other_first - $height - 1 >= 1} {
            set first [expr {$other_first - $height - 1}]
        } else {
            set first [expr {$other_last + 2}]
        }
    }
    if {$first < 1 || $first + $height > $row_count} {
        error "place_array: no room for the $unit table"
    }
    lappend outlines [list $first [expr {$first + $height - 1}] $x_left [expr {$x_left + $width}]]

    # Entries bottom to top, one or more rows each
    set row_index $first
    foreach entry $entries {
        foreach sub_row $sub_rows {
            lassign [lindex $rows $row_index] row y
            set x $x_left
            foreach column $sub_row {
                lassign $column kind key
                switch $kind {
                    bit    { set inst [dict get $bits $entry $key] }
                    select { set inst [lindex [dict get $selects $entry] $key] }
                    gate   { set inst [dict get $gates $entry] }
                }
                set cell_width [[$inst getMaster] getWidth]
                set spot [array_slot taken $y $x $cell_width]
                $inst setPlacementStatus PLACED
                $inst setOrient [$row getOrient]
                $inst setLocation $spot $y
                $inst setPlacementStatus FIRM
                lappend ::array_cells $inst
                incr x $pitch
            }
            incr row_index $row_step
        }
    }
    utl::info FLW 905 [format "array %s: %d entries of %d columns in %d rows each, x %.2f to %.2f um, y %.2f to %.2f um" \
        $unit [llength $entries] [llength $columns] [llength $sub_rows] \
        [expr {double($x_left) / $dbu}] [expr {double($x_left + $width) / $dbu}] \
        [expr {double([lindex $rows $first 1]) / $dbu}] \
        [expr {double([lindex $rows [expr {$first + $height - 1}] 1]) / $dbu}]]
}
