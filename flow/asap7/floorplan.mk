# ==============================================================================
# floorplan.mk  --  floorplan settings for ASAP7
# ==============================================================================

export CORE_UTIL_TARGET = 0.60
# Die at the RTL freeze (specification section 9)
export FROZEN_DIE_UM    = 123.758 77.349
export CORE_MARGIN_UM   = 1.08
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5
