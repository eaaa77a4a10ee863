# ==============================================================================
# rtsa_top.shift_1_6.sdc : top level, scan shift, chain ends held after the edge
# ==============================================================================
# Read after rtsa_top.shift.sdc, whose shift_clock it uses.

# ------------------------------------------------------------------------------
# scan_clk: chain ends
# ------------------------------------------------------------------------------
# The tester takes each chain end on scan_clk and expects it held for 500 ps
# after the edge, which a negative minimum output delay checks. Each chain
# end passes a latch that opens half a period after the edge (specification
# section 11). The functional outputs carry no test data in shift, are not
# taken, and keep the minimum of rtsa_top.shift.sdc.
set_output_delay {*}$shift_clock -min -500 [get_ports {scan_out[*]}]
