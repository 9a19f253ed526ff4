# ==============================================================================
# size_table.tcl  --  cells and area per RTL unit after synthesis
# ==============================================================================

source scripts/units.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
set columns {cells logic buffers flops area}
set order   [dict keys $::unit_region]
foreach unit [concat $order total] {
    foreach key $columns { set count($unit,$key) 0 }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit   [unit_of [$inst getName]]
    set kind   [expr {[is_buffer $master] ? "buffers" : "logic"}]
    set area   [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    foreach u [list $unit total] {
        incr count($u,cells)
        incr count($u,$kind)
        if {[$master isSequential]} { incr count($u,flops) }
        set count($u,area) [expr {$count($u,area) + $area}]
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set csv  [open $::env(RESULTS_DIR)/size_table.csv w]
set line "%-12s %-6s %8s %8s %8s %7s %11s"
puts $csv "unit,region,cells,logic_cells,buffers,flops,area_um2"
puts [format $line unit region cells logic buffers flops area_um2]
foreach unit [concat $order total] {
    set region [expr {$unit eq "total" ? "-" : [dict get $::unit_region $unit]}]
    set row [list $unit $region $count($unit,cells) $count($unit,logic) $count($unit,buffers) \
        $count($unit,flops) [format %.1f $count($unit,area)]]
    puts $csv [join $row ,]
    puts [format $line {*}$row]
}
close $csv

# ------------------------------------------------------------------------------
# Threshold voltage mix (ASAP7)
# ------------------------------------------------------------------------------
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr flavours $vt }
}
dict for {vt n} $flavours {
    puts [format "%-4s %6d cells %5.1f%%" ${vt}VT $n [expr {100.0 * $n / $count(total,cells)}]]
}
