# ==============================================================================
# size_core.tcl  --  outline from the synthesized area
# ==============================================================================

source scripts/scan_cells.tcl

set db    [ord::get_db]
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc area_um2 {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# ------------------------------------------------------------------------------
# Cell area with scan flops
# ------------------------------------------------------------------------------
# The floorplan gives every TIE_MAX_FANOUT tie loads a tie cell of their
# own (one a load where it is unset; on IHP every flop without a reset has
# a tie load), and the scan swap grows the flops.
set tie_fanout 1
if {[info exists ::env(TIE_MAX_FANOUT)] && $::env(TIE_MAX_FANOUT) ne ""} {
    set tie_fanout $::env(TIE_MAX_FANOUT)
}
set cells 0.0
set tie_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cells [expr {$cells + [area_um2 $master]}]
    if {[string match -nocase "*tie*" [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            set ties [expr {($loads + $tie_fanout - 1) / $tie_fanout}]
            set tie_growth [expr {$tie_growth + max($ties - 1, 0) * [area_um2 $master]}]
        }
    }
}
set scan_growth 0.0
foreach candidate [scan_candidates $block [unscanned_paths $::env(RESULTS_DIR)/1_2_yosys.v]] {
    lassign $candidate inst twin
    set scan_growth [expr {$scan_growth + [area_um2 [$db findMaster $twin]] - [area_um2 [$inst getMaster]]}]
}
set cells [expr {$cells + $tie_growth + $scan_growth}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The die is 1.6 times as wide as it is high. The core keeps an equal margin
# on every side and holds the cells at the target utilization:
#   (1.6 h + 1.2 m) h = core area, with h the core height and m the margin.
set ratio  1.6
set margin $::env(CORE_MARGIN_UM)
set target $::env(CORE_UTIL_TARGET)
set core   [expr {$cells / $target}]
set b      [expr {2 * $margin * ($ratio - 1)}]
set height [expr {(-$b + sqrt($b * $b + 4 * $ratio * $core)) / (2 * $ratio)}]
set width  [expr {$core / $height}]

set site      [[lindex [[lindex [$db getLibs] 0] getSites] 0] getHeight]
set row       [expr {$site / $dbu}]
set die_h     [expr {$height + 2 * $margin}]
set die_w     [expr {$ratio * $die_h}]

# From the RTL freeze on the outline stays as it was, and what closure adds
# must fit in it.
if {[info exists ::env(FROZEN_DIE_UM)] && $::env(FROZEN_DIE_UM) ne ""} {
    lassign $::env(FROZEN_DIE_UM) die_w die_h
    set width  [expr {$die_w - 2 * $margin}]
    set height [expr {$die_h - 2 * $margin}]
    puts [format "outline fixed at the RTL freeze, cells at %.1f%% of the core" \
        [expr {100 * $cells / ($width * $height)}]]
}

proc grid {value} { return [format %.3f [expr {round($value * 1000) / 1000.0}]] }

set out [open $::env(OUT)/core_area.mk w]
puts $out "# written by scripts/size_core.tcl"
puts $out "# cells [format %.1f $cells] um2 with scan ([format %.1f $scan_growth] um2) and ties ([format %.1f $tie_growth] um2, $tie_fanout loads a tie)"
puts $out "export DIE_AREA          = 0 0 [grid $die_w] [grid $die_h]"
puts $out "export CORE_AREA         = [grid $margin] [grid $margin] [grid [expr {$die_w - $margin}]] [grid [expr {$die_h - $margin}]]"
close $out

puts "cells with scan and ties [format %.1f $cells] um2, scan growth [format %.1f $scan_growth] um2, tie growth [format %.1f $tie_growth] um2"
puts "die [grid $die_w] x [grid $die_h] um, core [grid $width] x [grid $height] um, row $row um"
