# ------------------------------------------------------------------
# congestion_map.tcl  Global route usage of every gcell and layer
# ------------------------------------------------------------------
proc fail {message} {
    puts stderr "congestion map: FAIL $message"
    exit 1
}

if {![file readable $::env(ODB)]} {
    fail "no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {$block eq "NULL"} {
    fail "no block in $::env(ODB)"
}

# Routing settings of the flow
source $::env(FASTROUTE_TCL)
if {[info exists ::env(GRT_LAYERS_TCL)] && $::env(GRT_LAYERS_TCL) ne ""} {
    source $::env(GRT_LAYERS_TCL)
}

# Global route
global_route -congestion_iterations 30 -verbose

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "global route left no gcell grid"
}
set columns [$grid getGridX]
set rows    [$grid getGridY]
if {[llength $columns] == 0 || [llength $rows] == 0} {
    fail "empty gcell grid"
}

# Gcell edges in microns
set dbu  [expr {double([$block getDbUnitsPerMicron])}]
set die  [$block getDieArea]
set xs   [concat $columns [$die xMax]]
set ys   [concat $rows [$die yMax]]

# Usage and capacity per gcell
# The router counts the tracks under blockages and those held back by the
# layer adjustment as used, so a gcell at 100% has no free track left for
# global routing. Capacity is the layer's whole track count.
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set out [open $::env(CSV) w]
puts $out [format "die,%.3f,%.3f,%.3f,%.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
for {set level $min_level} {$level <= $max_level} {incr level} {
    set layer    [$tech findRoutingLayer $level]
    set name     [$layer getName]
    set capacity 0
    set usage    0
    set peak     0.0
    for {set i 0} {$i < [llength $columns]} {incr i} {
        set x0 [expr {[lindex $xs $i] / $dbu}]
        set x1 [expr {[lindex $xs [expr {$i + 1}]] / $dbu}]
        for {set j 0} {$j < [llength $rows]} {incr j} {
            set tracks [expr {int([$grid getCapacity $layer $i $j])}]
            set used   [expr {int([$grid getUsage $layer $i $j])}]
            incr capacity $tracks
            incr usage $used
            if {$tracks > 0} {
                set peak [expr {max($peak, 100.0 * $used / $tracks)}]
            }
            puts $out [format "%s,%.3f,%.3f,%.3f,%.3f,%d,%d" $name $x0 [expr {[lindex $ys $j] / $dbu}] \
                $x1 [expr {[lindex $ys [expr {$j + 1}]] / $dbu}] $tracks $used]
        }
    }
    if {$capacity == 0} {
        close $out
        file delete $::env(CSV)
        fail "layer $name has no capacity"
    }
    puts [format "congestion map: %-8s capacity %8d  usage %8d  mean %5.1f%%  peak %5.1f%%" \
        $name $capacity $usage [expr {100.0 * $usage / $capacity}] $peak]
}
close $out
puts "congestion map: [llength $columns] x [llength $rows] gcells written to $::env(CSV)"
