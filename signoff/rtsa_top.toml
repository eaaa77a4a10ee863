# ==============================================================================
# rtsa_top.toml : sign-off configuration of the top level
# ==============================================================================
include = "signoff/rtsa_top.limits.toml"
design  = "designs/rtsa_top.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rtsa_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtsa_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
