# ==============================================================================
# cts.mk  --  clock tree settings for ASAP7
# ==============================================================================

# Sinks spread over the whole 124 x 77 um core, so a tree of one strong LVT
# buffer on M5 reaches them in few levels. The platform's clock wire
# estimate (51 ohm/um) is for M2 and M3.
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER   = M5
export CTS_CLUSTER_SIZE = 20

# Early leaves delayed to within 30 ps of the latest (skew target 44 ps)
export CLOCK_TRIM_CLOCKS = core_clk
export CLOCK_TRIM_WINDOW = 0.030
export CLOCK_TRIM_CELL   = BUFx4_ASAP7_75t_L
