# ------------------------------------------------------------------
# ortalis_asap7.toml  Sign-off configuration, ASAP7 level
# ------------------------------------------------------------------
include = "signoff/ortalis_asap7.limits.toml"
design  = "designs/ortalis_asap7.json"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ortalis_asap7.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ortalis_asap7.sdc"]
