# ==============================================================================
# place_slices.tcl  --  tap array registers at fixed bit and tap sites
# ==============================================================================

source scripts/units.tcl

# ------------------------------------------------------------------------------
# Register groups of a tap band, south to north
# ------------------------------------------------------------------------------
# Each entry: group, name pattern, and a body that turns the pattern's
# captures into {tap bit}. Synthesis flattens the packed [TAPS:1][W-1:0]
# arrays, so bit i of a W-bit register of tap k is named [i = (k - 1) W + b].
# Registers that drive a port of their module take the port's name: tap 1's
# delay line is newest_sample, the others are the multipliers' operand, and
# accumulator bits 6 to 23 are the coefficient. Entry j of tree level L
# belongs to the band of tap 2^L j + 1.
set slice_groups {
    error_band    {^u_update/error_band\[(\d+)\]}       {{i} {list [expr {$i / 24 + 1}] [expr {$i % 24}]}}
    accumulator   {^u_update/accumulator\[(\d+)\]}      {{i} {list [expr {$i / 24 + 1}] [expr {$i % 24}]}}
    accumulator   {^u_update/coefficient\[(\d+)\]}      {{i} {list [expr {$i / 18 + 1}] [expr {$i % 18 + 6}]}}
    delay_line    {^u_predict/newest_sample\[(\d+)\]}   {{b} {list 1 $b}}
    delay_line    {^u_predict/g_multiplier\[(\d+)\]\.multiplier\[(\d+)\]} {{k b} {list $k $b}}
    delay_line    {^u_predict/delay_line\[(\d+)\]}      {{i} {list [expr {$i / 14 + 1}] [expr {$i % 14}]}}
    partial_sum   {^u_predict/partial_sum\[(\d+)\]}     {{i} {list [expr {$i / 32 + 1}] [expr {$i % 32}]}}
    partial_carry {^u_predict/partial_carry\[(\d+)\]}   {{i} {list [expr {$i / 32 + 1}] [expr {$i % 32}]}}
    product       {^u_predict/product\[(\d+)\]}         {{i} {list [expr {$i / 32 + 1}] [expr {$i % 32}]}}
    tree_1        {^u_predict/tree_1\[(\d+)\]}          {{i} {list [expr {2 * ($i / 33) + 1}] [expr {$i % 33}]}}
    tree_2        {^u_predict/tree_2\[(\d+)\]}          {{i} {list [expr {4 * ($i / 34) + 1}] [expr {$i % 34}]}}
    tree_3        {^u_predict/tree_3\[(\d+)\]}          {{i} {list [expr {8 * ($i / 35) + 1}] [expr {$i % 35}]}}
    tree_4        {^u_predict/tree_4\[(\d+)\]}          {{i} {list [expr {16 * ($i / 36) + 1}] [expr {$i % 36}]}}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Find the registers
# ------------------------------------------------------------------------------
set taps 0
set bits 0
set found {}
set width_of {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    foreach {group pattern rule} $slice_groups {
        set captures [lrange [regexp -inline $pattern $name] 1 end]
        if {![llength $captures]} continue
        lassign [apply $rule {*}$captures] tap bit
        lappend found [list $inst $group $tap $bit]
        set taps [expr {max($taps, $tap)}]
        set bits [expr {max($bits, $bit + 1)}]
        dict incr width_of $group 0
        dict set width_of $group [expr {max([dict get $width_of $group], [[$inst getMaster] getWidth])}]
        break
    }
}
if {![llength $found]} {
    utl::error FLW 910 "slice placement: no tap array register matches the patterns"
}

# ------------------------------------------------------------------------------
# Grid of sites
# ------------------------------------------------------------------------------
# One column per bit, LSB at the west edge of the array region, and one band
# of rows per tap, tap 1 at the south. Each group has its own rows in the
# band. Where a register is wider than the column pitch, the bits of that
# group alternate between enough rows to keep them apart.
set array  [dict get [region_bounds $block] array]
lassign $array x0 y0 x1 y1
set rows   [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
               [lsearch -all -inline -not [$block getRows] NULL]]
set site_w [[[lindex $rows 0] getSite] getWidth]
set row_h  [[[lindex $rows 0] getSite] getHeight]
set pitch  [expr {(($x1 - $x0) / $bits / $site_w) * $site_w}]
set band_rows [expr {[llength $rows] / $taps}]

set group_rows {}
set row_offset 0
foreach {group pattern rule} $slice_groups {
    if {![dict exists $width_of $group] || [dict exists $group_rows $group]} continue
    set stack [expr {int(ceil(double([dict get $width_of $group]) / $pitch))}]
    dict set group_rows $group [list $row_offset $stack]
    incr row_offset $stack
}
if {$row_offset > $band_rows} {
    utl::error FLW 911 "slice placement: $row_offset rows per band needed, $band_rows available"
}
# Spread the groups evenly over the band.
set spacing [expr {$band_rows / $row_offset}]

# ------------------------------------------------------------------------------
# Place
# ------------------------------------------------------------------------------
# Sites that a tap cell or an earlier register holds are skipped eastwards.
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc free_x {taken_name site_w y x width} {
    upvar 1 $taken_name taken
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            lassign $span a b
            if {$x < $b && $x + $width > $a} {
                set x [expr {$b + (($site_w - ($b % $site_w)) % $site_w)}]
                set moved 1
            }
        }
    }
    return $x
}

file mkdir $::env(RESULTS_DIR)
set table [open $::env(RESULTS_DIR)/slice_sites.csv w]
puts $table "instance,group,tap,bit,row,x_um,y_um"
foreach entry [lsort -integer -index 2 [lsort -integer -index 3 $found]] {
    lassign $entry inst group tap bit
    lassign [dict get $group_rows $group] offset stack
    set index [expr {($tap - 1) * $band_rows + ($offset + $bit % $stack) * $spacing}]
    set row   [lindex $rows $index]
    set y     [[$row getBBox] yMin]
    set width [[$inst getMaster] getWidth]
    set x     [expr {$x0 + $bit * $pitch + ($pitch - $width) / 2}]
    set x     [free_x taken $site_w $y [expr {$x - ($x % $site_w)}] $width]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    puts $table [join [list [$inst getName] $group $tap $bit $index \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] ,]
}
close $table
utl::info FLW 912 "slice placement: [llength $found] registers, $taps bands of $band_rows rows, $bits columns of [format %.3f [expr {double($pitch) / $dbu}]] um"
