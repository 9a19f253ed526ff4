# ==============================================================================
# config.mk  --  ORFS settings shared by both kits
# ==============================================================================

export DESIGN_NAME     = ortalis_cal
export DESIGN_NICKNAME = ortalis_cal

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The behavioural clock gate is replaced by the kit's own wrapper.
RTL_DIR ?= rtl
export VERILOG_FILES      = $(sort $(filter-out %/clock_gate.sv,$(wildcard $(RTL_DIR)/*.sv))) \
                            flow/$(KIT)/clock_gate.v
export VERILOG_TOP_PARAMS = $(if $(TAPS),TAPS $(TAPS))
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
export CORNERS = slow fast

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
export LAYER_PARASITICS_FILE = flow/common/layer_rc.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
include flow/common/synth.mk
include flow/common/floorplan.mk
include flow/common/place.mk
include flow/common/cts.mk
include flow/common/route.mk
