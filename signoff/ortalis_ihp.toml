# ------------------------------------------------------------------
# ortalis_ihp.toml  Sign-off configuration, IHP SG13G2 level
# ------------------------------------------------------------------
include = "signoff/ortalis_ihp.limits.toml"
design  = "designs/ortalis_ihp.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/ihp/results/ihp-sg13g2/ortalis_cal/base/1_2_yosys.v"
odb   = "build/ihp/results/ihp-sg13g2/ortalis_cal/base/6_final.odb"
gds   = "build/ihp/results/ihp-sg13g2/ortalis_cal/base/6_final.gds"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ortalis_ihp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ortalis_ihp.sdc"]
