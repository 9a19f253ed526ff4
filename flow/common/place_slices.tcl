# ==============================================================================
# place_slices.tcl  --  tap array registers before global placement
# ==============================================================================

source scripts/place_slices.tcl
