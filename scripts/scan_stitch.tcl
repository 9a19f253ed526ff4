# ==============================================================================
# scan_stitch.tcl  --  eight scan chains stitched by location
# ==============================================================================

source scripts/scan_cells.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------
foreach clock {core_clk fab_clk} { set flops($clock) {} }
foreach inst [$block getInsts] {
    if {[$inst findITerm [scan_pin input]] eq "NULL" || [$inst findITerm [scan_pin enable]] eq "NULL"} continue
    set clock [clock_root [$inst findITerm [scan_pin clock]]]
    if {![info exists flops($clock)]} {
        utl::error FLW 920 "scan flop [$inst getName] is clocked from '$clock'"
    }
    set box [$inst getBBox]
    lappend flops($clock) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# The flops of a domain are cut into strips of equal count west to east, one
# strip a chain. Inside a strip the chain runs north and south in an even
# number of columns, so that it starts and ends at the south edge where the
# scan pins are.
proc snake {cells columns} {
    set cells [lsort -integer -index 1 $cells]
    set size  [expr {int(ceil(double([llength $cells]) / $columns))}]
    set order {}
    for {set c 0} {$c < $columns} {incr c} {
        set column [lsort -integer -index 2 [lrange $cells [expr {$c * $size}] [expr {($c + 1) * $size - 1}]]]
        if {$c % 2} { set column [lreverse $column] }
        lappend order {*}$column
    }
    return $order
}

proc strips {cells count} {
    set cells [lsort -integer -index 1 $cells]
    set total [llength $cells]
    set found {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last  [expr {($i + 1) * $total / $count - 1}]
        lappend found [lrange $cells $first $last]
    }
    return $found
}

set chains {}
foreach strip [strips $flops(core_clk) 7] {
    lappend chains [list core_clk [snake $strip 4]]
}
lappend chains [list fab_clk [snake $flops(fab_clk) 2]]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# scan_out is tied low in the RTL. Its tie driver goes, and the port joins the
# last flop's output net.
proc drop_constant_driver {net} {
    set insts {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend insts [$iterm getInst] }
    }
    foreach inst $insts {
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
                drop_constant_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

set table [open $::env(RESULTS_DIR)/scan_chains.csv w]
puts $table "chain,clock,position,instance"
set chain 0
foreach entry $chains {
    lassign $entry clock cells
    set input  [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    set position 0
    foreach cell $cells {
        set inst [lindex $cell 0]
        [$inst findITerm [scan_pin input]] connect $net
        set net [[$inst findITerm [scan_pin output]] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm [scan_pin output]] connect $net
        }
        puts $table "$chain,$clock,$position,[$inst getName]"
        incr position
    }
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        set sinks [lsearch -all -inline -not [lmap iterm [$old getITerms] {$iterm isInputSignal}] 0]
        if {![llength [$old getBTerms]] && ![llength $sinks]} {
            drop_constant_driver $old
            if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
        }
    }
    $output connect $net
    utl::info FLW 921 "scan chain $chain on $clock: $position flops"
    incr chain
}
close $table
