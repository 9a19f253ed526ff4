# ==============================================================================
# place_scan.tcl  --  scan chains after the first global placement
# ==============================================================================

source scripts/scan_stitch.tcl
