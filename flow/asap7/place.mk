# ==============================================================================
# place.mk  --  placement settings for ASAP7
# ==============================================================================

export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Cells spread over the core rather than packed to the common 0.78: at 0.78
# the detailed router needed 40 to 50 minutes a pass on 6 threads and left
# 1,648 violations after seven passes, most on M2 and M3 (run R1).
export PLACE_DENSITY = 0.66
