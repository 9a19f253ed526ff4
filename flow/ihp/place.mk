# ==============================================================================
# place.mk  --  placement settings for IHP SG13G2
# ==============================================================================

export HOLD_SLACK_MARGIN  = 0.03
export SETUP_SLACK_MARGIN = 0
