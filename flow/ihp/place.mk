# ==============================================================================
# place.mk  --  placement settings for IHP SG13G2
# ==============================================================================

# Repair margins (ns). The estimates carry sign-off's slow-corner capacitance,
# and the setup margin covers the rest of the gap between the flow's timing
# and sign-off's (runs/r3_closure.rst). A hold margin of 0.03 ns left 0.024
# at sign-off (run R2), too little for the ECO and the final extraction.
export HOLD_SLACK_MARGIN  = 0.10
export SETUP_SLACK_MARGIN = 0.20
export PLACE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# Cells are spread again after design repair, ahead of legalization
export PRE_DETAIL_PLACE_TCL = flow/ihp/place_spread.tcl

# Design repair holds every net to a fifth of the Liberty limits (2.5 ns of
# slew, 0.3 pF on a single-strength gate), so that no weak gate is left on
# a long wire. In run R5 the worst paths ended in such gates: an
# sg13g2_a22oi_1 on 183 fF into read_gain (1.90 ns, 2.35 ns of slew and
# 0.72 ns of setup time from it), an sg13g2_nand2_2 on 105 fF into the
# write-back fanout (0.44 ns), and strings of sg13g2_buf_2. The kit has most
# complex gates in one strength only, so only a buffer mends them, and
# timing repair, which works on the worst paths alone after the tree, had
# left them. The margins apply wherever the flow runs repair_design: after
# global placement and at global route.
export SLEW_MARGIN = 80
export CAP_MARGIN  = 80

# Fanout trees are built after the spread (place_spread.tcl), not after
# design repair.
export POST_RESIZE_TCL =

# Fanout trees: eight loads a leaf, as the Liberty fanout limit allows. The
# spacing is repair_design's own longest unbuffered wire (rsz's
# find_max_wire_length on the placed database). With sg13g2_buf_8 the
# 4,024 tree buffers took utilization from 72% to 77% (trial T2), and
# design repair sizes up the few that need it.
export TREE_BUFFER_PATTERN = ^sg13g2_(buf|dlygate)
export TREE_CELL           = sg13g2_buf_4
export TREE_LEAF           = 8
export TREE_SPACING_UM     = 1387
