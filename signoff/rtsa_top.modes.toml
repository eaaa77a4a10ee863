# ==============================================================================
# rtsa_top.modes.toml : modes of the top, releases 1.0 to 1.3
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/rtsa_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtsa_top.shift.sdc"]
