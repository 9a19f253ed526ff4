# ==============================================================================
# route.mk  --  routing and finishing settings for IHP SG13G2
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL = flow/ihp/grt_layers.tcl

# Decap cells abutting some cells break rule M1.b, so the rows are filled with
# plain filler cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Timing is repaired at global route too. Its incremental global route had
# stopped with GRT-0183 (heap underflow in 3D maze routing) on the root net of
# a gated clock that carried the tree's non-default rule; with the rule
# dropped before global routing (grt_layers.tcl), the repair and its
# incremental routes ran through on the same database.
