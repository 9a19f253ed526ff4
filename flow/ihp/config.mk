# ==============================================================================
# config.mk  --  ORFS settings for ortalis_ihp
# ==============================================================================

export PLATFORM     = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SDC_FILE     = constraints/ortalis_ihp.sdc

# Sign-off's wire capacitance by corner, against the extraction rules
export WIRE_CAP_SCALE = slow 1.12 fast 0.88

include flow/common/config.mk
include flow/ihp/synth.mk
include flow/ihp/floorplan.mk
include flow/ihp/place.mk
include flow/ihp/cts.mk
include flow/ihp/route.mk
