# ==============================================================================
# place_spread.tcl  --  spread placement after design repair
# ==============================================================================

# Design repair adds about a quarter of the segment table's cell area as
# buffers, placed where the global placer left their nets, so the table's
# bins rose to 95-105% while the corners of the west fence stayed empty, and
# the detailed router did not converge there (run R4). The cells, buffers
# included, are spread once more from where they stand, by wire length only,
# to the placement density before they are legalized.
source flow/common/place_regions.tcl

global_placement -skip_initial_place -skip_io \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Fanout trees come after the spread, which had moved each tree's top
# buffer from its driver to its children's centroid: on the IHP build of
# run R10 the scan_en port then crossed two repeaters to the tree, and the
# net failed the depth check (9 levels, 7 allowed).
source flow/common/place_trees.tcl

# The held read registers go back beside their tables, where the spread
# had taken three of them back to read_data (place_held.tcl)
source flow/ihp/place_held.tcl

# Buffers that the spread moved into a fence join its group, as the hook
# above does for those placed there before it. On the wider west region of
# commit 4ea7701 one repair buffer (wire21246, sg13g2_buf_8) was left in the
# west fence without its group, and legalization failed (DPL-0036).
source flow/common/place_regions.tcl
