# ------------------------------------------------------------------
# dump_cells.tcl  Cell boxes of a database for the layout picture
# ------------------------------------------------------------------
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set out   [open $::env(CSV) w]
set die   [$block getDieArea]
puts $out "die,[expr {[$die xMax] / $dbu}],[expr {[$die yMax] / $dbu}],0,0"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    puts $out [format "%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out
