# ==============================================================================
# place.mk  --  placement settings for ASAP7
# ==============================================================================

# Repair margins (ps). A hold margin of 10 ps left 0.9 ps at sign-off's fast
# corner (run R2), so the ECO or the final extraction could tip it.
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 10
export PLACE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# Cells spread over the core rather than packed to the common 0.78: at 0.78
# the detailed router needed 40 to 50 minutes a pass on 6 threads and left
# 1,648 violations after seven passes, most on M2 and M3 (run R1).
export PLACE_DENSITY = 0.66

# Level and segment tables as rows of entries: a row every second row, a
# column every 40 sites (2.16 um, the flop's 1.35 um and room for the read
# logic), at most 20 columns a row. The segment table's 38 flops and gate
# an entry take two rows.
export ARRAY_UNITS       = u_estimate u_correct
export ARRAY_ROW_STEP    = 2
export ARRAY_PITCH_SITES = 40
export ARRAY_MAX_COLUMNS = 20

# Fanout trees: 32 loads a leaf, driven by the strong LVT buffer. The
# spacing is repair_design's own longest unbuffered wire (rsz's
# find_max_wire_length on the placed database).
export TREE_BUFFER_PATTERN = ^(BUF|HB)[^_]*_ASAP7
export TREE_CELL           = BUFx16f_ASAP7_75t_L
export TREE_LEAF           = 32
export TREE_SPACING_UM     = 172
