# ==============================================================================
# place_regions.tcl  --  new cells join the fence that they lie in
# ==============================================================================

# Repair, port and tie cells come without a group. Each that lies inside a
# fence joins that fence's group, so legalization keeps it where it is.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set joined 0
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        set box [$inst getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
        foreach fence $boxes {
            if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
}
utl::info FLW 930 "regions: $joined new cells joined their fence"
