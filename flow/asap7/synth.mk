# ==============================================================================
# synth.mk  --  synthesis settings for ASAP7
# ==============================================================================

# Synthesis maps at the slow corner. The stock adder map (FAx1, HAxp5) and the
# early generic ABC pass give slower logic at this size, so both are left out.
export CORNER                 = WC
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.8
