# ==============================================================================
# synth.mk  --  synthesis settings shared by both kits
# ==============================================================================

# Keep every module so that each cell carries its unit's instance path, which
# the size table, the regions and the slice placement read.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
