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
