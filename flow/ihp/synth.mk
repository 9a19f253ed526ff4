# ==============================================================================
# synth.mk  --  synthesis settings for IHP SG13G2
# ==============================================================================

# The area script maps this design faster than the speed script. ABC's
# buffers are taken out at the floorplan and the resizer buffers again.
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 5464
