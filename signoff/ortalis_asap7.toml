# ------------------------------------------------------------------
# ortalis_asap7.toml  Sign-off configuration, ASAP7 level
# ------------------------------------------------------------------
include = "signoff/ortalis_asap7.limits.toml"
design  = "designs/ortalis_asap7.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/asap7/results/asap7/ortalis_cal/base/1_2_yosys.v"
odb   = "build/asap7/results/asap7/ortalis_cal/base/6_final.odb"
gds   = "build/asap7/results/asap7/ortalis_cal/base/6_final.gds"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ortalis_asap7.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ortalis_asap7.sdc"]
