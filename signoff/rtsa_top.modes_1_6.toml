# ==============================================================================
# rtsa_top.modes_1_6.toml : modes of the top from release 1.6
# ==============================================================================
# Functional mode reads the 1.4 addendum after the constraints of the earlier
# releases, and shift mode the 1.6 output budget after its own.
[[mode]]
name = "func"
sdc  = ["constraints/rtsa_top.func.sdc", "constraints/rtsa_top.func_1_4.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtsa_top.shift.sdc", "constraints/rtsa_top.shift_1_6.sdc"]
