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

# Antenna repair runs after detailed routing only. On the frozen outline its
# round at global route inserted 61 diodes and the incremental global route
# that followed stopped with GRT-0232 (congestion too high) at 36% usage
# with no overflow in the full route before it (run R4); the same stop ended
# a run with slew margins (run R3). The detailed router's antenna rounds
# remain (MAX_REPAIR_ANTENNAS_ITER_DRT).
export SKIP_ANTENNA_REPAIR = 1
