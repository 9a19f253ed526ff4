# ==============================================================================
# pins.tcl  --  pin sides from the data flow
# ==============================================================================

source scripts/units.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set bounds [region_bounds $block]
set die    [$block getDieArea]

proc um {value} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format %.3f [expr {double($value) / $dbu}]]
}
proc ports {pattern} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    return [lsort -dictionary $found]
}

# ------------------------------------------------------------------------------
# West: ADC backend
# ------------------------------------------------------------------------------
set_io_pin_constraint -region left:* -group -order -pin_names \
    [concat [ports adc_skip] [ports adc_ref_sel*] [ports adc_coarse*] [ports adc_fine*]]

# ------------------------------------------------------------------------------
# East: channelizer
# ------------------------------------------------------------------------------
set_io_pin_constraint -region right:* -group -order -pin_names \
    [concat [ports cal_valid] [ports cal_fill] [ports cal_data*]]

# ------------------------------------------------------------------------------
# North: configuration stream and fabric clock, over the north-west corner
# ------------------------------------------------------------------------------
lassign [dict get $bounds west] west_x0 - west_x1 -
set_io_pin_constraint -region "top:[um [$die xMin]]-[um $west_x1]" -pin_names \
    [concat [ports fab_clk] [ports fab_rst_n] [ports cfg_*]]

# ------------------------------------------------------------------------------
# South: core clock at the west region's east edge, test pins
# ------------------------------------------------------------------------------
# Most core_clk sinks are in the west region and the rest in the array, so the
# clock enters between them.
set reach [expr {($west_x1 - $west_x0) / 20}]
set_io_pin_constraint -region "bottom:[um [expr {$west_x1 - $reach}]]-[um [expr {$west_x1 + $reach}]]" \
    -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region bottom:* -pin_names \
    [concat [ports scan_en] [ports test_mode] [ports scan_in*] [ports scan_out*]]
