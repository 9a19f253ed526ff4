# ==============================================================================
# place_scan.tcl  --  scan chains after the first global placement
# ==============================================================================

# Register tables take their rows before the chains are stitched by location
if {[info exists ::env(ARRAY_UNITS)] && $::env(ARRAY_UNITS) ne ""} {
    source flow/common/place_array.tcl
}

source scripts/scan_stitch.tcl
