# ==============================================================================
# check_slices.tcl  --  tap array registers within two rows of their sites
# ==============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set row   [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set limit [expr {2 * $row}]

set table [open $::env(SITES)]
gets $table
set checked 0
set missing {}
set moved   {}
set worst   0.0
while {[gets $table line] >= 0} {
    lassign [split $line ,] name group tap bit index x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    lassign [$inst getLocation] ix iy
    set dx [expr {abs($ix / $dbu - $x)}]
    set dy [expr {abs($iy / $dbu - $y)}]
    set worst [expr {max($worst, $dx, $dy)}]
    if {$dx > $limit + 1e-6 || $dy > $limit + 1e-6} { lappend moved $name }
    incr checked
}
close $table

puts [format "slices: %d registers checked, worst move %.3f um, limit %.3f um (two rows)" $checked $worst $limit]
if {[llength $missing]} { puts "FAIL  [llength $missing] registers missing: [lrange $missing 0 4]" }
if {[llength $moved]}   { puts "FAIL  [llength $moved] registers beyond two rows: [lrange $moved 0 4]" }
set failed [expr {[llength $missing] + [llength $moved] > 0 || $checked == 0}]
puts [expr {$failed ? "check_slices: failed" : "check_slices: all passed"}]
exit $failed
