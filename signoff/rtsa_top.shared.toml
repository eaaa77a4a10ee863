# ==============================================================================
# rtsa_top.shared.toml : sign-off settings of every release of the top
# ==============================================================================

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

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The chain ends carry data only in shift. In functional mode they stay timed
# against clk_core with a small outside share, so that no chain end is left
# unconstrained.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# In shift the tester drives and samples every timed port on scan_clk. It
# takes a tenth of the period on each side and holds 500 ps around the edge.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.5, 1.0]
output_ns = [0.5, 1.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains 16 to 19 are stitched after placement; the RTL ties scan_out[19:16] low and leaves scan_in[19:16] unread"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ssb_data[32]", "ssb_data[33]", "ssb_data[34]", "ssb_data[35]", "ssb_data[36]",
          "ssb_data[37]", "ssb_data[38]", "ssb_data[39]", "ssb_data[40]", "ssb_data[41]",
          "ssb_data[42]", "ssb_data[43]", "ssb_data[44]", "ssb_data[45]", "ssb_data[46]",
          "ssb_data[47]", "ssb_data[48]", "ssb_data[49]", "ssb_data[50]", "ssb_data[51]",
          "ssb_data[52]", "ssb_data[53]", "ssb_data[54]", "ssb_data[55]", "ssb_data[56]",
          "ssb_data[57]", "ssb_data[58]", "ssb_data[59]"]
reason = "bits 59 to 32 of an SSB message carry nothing that the top uses"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold the chain bit for half a cycle where a top chain passes from one clock tree to another"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# The sample FIFOs between clk_smp and clk_core lie inside the partitions and
# are judged there.
[[crossing]]
scheme = "other"
from   = ["rst_smp*_n"]
to     = ["u_chan*"]
modes  = ["func"]
reason = "each sample reset also enters its partition, whose own reset synchronizers on clk_smp and clk_core are judged at the partition's level"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "rst_smp*_n"]
modes  = ["func"]
reason = "die resets, asynchronous to every clock, each released through a reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_if.request", "u_cfg_if.reply_ack"]
reason = "register port handshake: request and acknowledge levels, each through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_if.hold_we", "u_cfg_if.hold_addr", "u_cfg_if.hold_wdata", "u_cfg_if.reply_rdata"]
reason = "access and reply words are held still while the request or acknowledge is high, and are taken only behind its synchronized copy"
