# ==============================================================================
# rtsa_top.sdc : clocks of the late-partition case
# ==============================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_smp0 -period 8138 [get_ports clk_smp0]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Clock pins may see at most 10 ps of slew, which the delay chain exceeds.
set_max_transition 10 -clock_path [all_clocks]
