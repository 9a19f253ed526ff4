# ------------------------------------------------------------------
# ortalis_ihp.toml  Sign-off configuration, IHP SG13G2 level
# ------------------------------------------------------------------
include = "signoff/ortalis_ihp.limits.toml"
design  = "designs/ortalis_ihp.json"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ortalis_ihp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ortalis_ihp.sdc"]
