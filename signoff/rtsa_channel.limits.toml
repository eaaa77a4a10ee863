# Crosswind-RTSA channel partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size 27,000 cells at HYPOTHESES = 8; the bar is twice that
cells = 54000

[limits]
# 3% static drop per rail, shared out: 1% inside a partition, 2% at the top
ir_drop_pct = 1.0

[routing]
# partitions route M1 to M5; M6 and above belong to the top
top_layer = "M5"
top_supply_layer = "M5"

[power]
# SRAM power for analysis, per instance
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

# clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.2442]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# one transform per symbol within 7,000 clk_core cycles
[[goal]]
figure = "bench_transform_cycles"
max = 7000

# outline at 53% starting utilization: synthesized cells and SRAMs of
# 6,717 um2 over 52.5% to 53.5% of the partition's area
[[goal]]
figure = "die_area_um2"
min = 12550
max = 12800
