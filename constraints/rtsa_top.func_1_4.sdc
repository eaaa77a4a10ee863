# ==============================================================================
# rtsa_top.func_1_4.sdc : top level, functional mode, from release 1.4
# ==============================================================================
# Read after rtsa_top.func.sdc, by the release 1.4 flow and sign-off only,
# so that releases 1.0 to 1.3 keep their constraints. Times are in ps.

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# clk_cfg and clk_fab come from separate die clocks with no fixed phase, as
# clk_cfg and clk_core do, so they are related as those are: a bound of one
# clk_core period where a path crosses, and no hold check. No functional
# path crosses between them (specification section 9), and none runs from
# clk_fab to clk_cfg. The one timed path is the chain 19 link from the
# clk_cfg lockup latch into the first clk_fab scan flop, which carries data
# only in shift; there scan_clk drives both ends and rtsa_top.shift.sdc
# keeps its hold check. The bound keeps its SI pin constrained here.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_fab]
