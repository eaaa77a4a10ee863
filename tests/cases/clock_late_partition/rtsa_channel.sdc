# ==============================================================================
# rtsa_channel.sdc : partition exceptions of the late-partition case
# ==============================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_smp  -period 8138 [get_ports clk_smp]

# Sample crossing, bounded in both directions without hold
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
