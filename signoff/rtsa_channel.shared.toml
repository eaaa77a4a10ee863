# ==============================================================================
# rtsa_channel.shared.toml : sign-off settings of both releases of the partition
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rtsa_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtsa_channel.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The grid banks of the top, which the testbench simulates around the partition
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The sample link keeps the die budget plus 100 ps for the top's edge strip.
# Every east-edge path runs register to register across the boundary, and
# the partition is given 400 ps of each cycle on its side.
[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_ns  = [0.4, 3.8]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold the chain bit for half a cycle where a chain passes between the clk_core and clk_smp trees"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_smp_n"]
reason = "die reset of the sample link, asynchronous to both clocks, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_smp_if.core_running"]
reason = "the core reset, taken from a clk_core flop, asserts the clk_smp reset synchronizer and is released through it"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_smp_if.write_gray", "u_smp_if.read_gray", "u_smp_if.write_active"]
gated_by = ["u_smp_if.write_seen_reset"]
reason   = "Gray-coded FIFO pointers and the write side's active flag, each bit through a two-flop synchronizer; the read side's synchronizers clear until the read side has seen the write side through reset"

[[crossing]]
scheme = "qualified"
from   = ["u_smp_if.g_entry*"]
reason = "FIFO words are written a clk_smp cycle before the write pointer moves and are read only behind the synchronized pointer"
