# ==============================================================================
# rtsa_top.modes_1_4.toml : modes of the top from release 1.4
# ==============================================================================
# Functional mode reads the 1.4 addendum after the constraints of the earlier
# releases.
[[mode]]
name = "func"
sdc  = ["constraints/rtsa_top.func.sdc", "constraints/rtsa_top.func_1_4.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtsa_top.shift.sdc"]
