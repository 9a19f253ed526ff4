# ==============================================================================
# cts.mk  --  clock tree settings for IHP SG13G2
# ==============================================================================

# Liberty limits every net to a fanout of 8, the clock tree too, so leaf
# clusters hold 8 sinks. With a repeater every 100 um the tree across the
# 1,400 um core was 14 levels deep (2.16 ns to the registers), and the 5%
# derates on the parts that launch and capture do not share cost every path
# between gated and free registers. Every 250 um gives 1.72 ns.
export CTS_BUF_LIST     = sg13g2_buf_8 sg13g2_buf_16
export CTS_WIRE_LAYER   = Metal4
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250

# The tree builder left the fab_clk root with 32 leaf buffers (run R2)
export CLOCK_FANOUT_LIMIT = 8

# Early leaves delayed to within 0.18 ns of the latest (skew target 0.273 ns).
# A trim buffer of sg13g2_buf_8 left two clock pins at 160 ps of slew at the
# typical corner, over the 150 ps limit (run R3).
export CLOCK_TRIM_CLOCKS = core_clk
export CLOCK_TRIM_WINDOW = 0.18
export CLOCK_TRIM_CELL   = sg13g2_buf_16
