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

# Slew and capacitance repaired to 40% and 80% of the Liberty limits (%).
# At the full limit an sg13g2_o21ai_1 kept 137 fF at 2.05 ns of slew on an
# entry enable net, 1.66 ns of the worst path of run R3.
export SLEW_MARGIN = 60
export CAP_MARGIN  = 20
