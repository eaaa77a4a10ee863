# Crosswind-RTSA top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic 17,000 cells; the bar is twice that
cells = 34000

[limits]
# 3% static drop per rail, shared out: 2% at the top, 1% inside a partition
ir_drop_pct = 2.0

[routing]
# the top routes M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power for analysis, per instance
macro_mw.fakeram7_256x256 = 6.0

# clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "axis_aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_smp*"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.2442]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.600]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# west: sample ports on clk_smp0 to clk_smp3
[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.4, 3.7]

# north: SSB timing messages on clk_core
[[timing.port]]
name = "ssb_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# north: register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# east: AXI4-Stream readout, timed at the pin against the forwarded axis_aclk
[[timing.port]]
name = "axis_t*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.8]
against = "pin"

# every port, clocks too: outside driver and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# one transform per symbol within 7,000 clk_core cycles
[[goal]]
figure = "bench_transform_cycles"
max = 7000

# outline at 53% starting utilization: the top's own cells and SRAMs of
# 26,013 um2 over 52.5% to 53.5% of its own area, plus four partitions of
# 12,672.5 um2, three 5 um channels and the 50 x 50 um keep-out
[[goal]]
figure = "die_area_um2"
min = 104900
max = 105800
