# ==============================================================================
# rtsa_top.shift.sdc : top level, scan shift mode
# ==============================================================================
# Times are in ps and capacitances in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# scan_clk reaches every tree through the root muxes, and test_mode selects it
# in each of them, so one clock on the port covers the whole die.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM view holds one typical corner only, so it carries 10% each way.
set sram_cells [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: the root muxes select scan_clk, every scan flop takes SI, every
# clock gate is open and the reset synchronizers are held out of reset.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------
# Timing views are written with skip_port_drivers set, because the abstract
# would otherwise count this driver into every arc.
if {![info exists ::skip_port_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# scan_clk: every timed port
# ------------------------------------------------------------------------------
set shift_inputs [get_ports {smp*_iq[*] smp*_valid ssb_data[*] ssb_valid \
                             cfg_req cfg_we cfg_addr[*] cfg_wdata[*] axis_tready scan_in[*]}]
set shift_outputs [get_ports {ssb_ready cfg_ack cfg_rdata[*] axis_aclk \
                              axis_tdata[*] axis_tvalid axis_tlast scan_out[*]}]
# The tester drives its inputs from 500 ps to 1 ns after the scan_clk edge
# and takes the outputs 1 ns before the next. An output's minimum of 500 ps
# lets it change from 500 ps before the edge, which the functional outputs
# need: their trees differ by up to 300 ps in shift, since each keeps its own
# insertion. rtsa_top.shift_1_6.sdc holds the chain ends after the edge.
set shift_clock [at_mean_arrival scan_clk]
set_input_delay  {*}$shift_clock -max 1000 $shift_inputs
set_input_delay  {*}$shift_clock -min  500 $shift_inputs
set_output_delay {*}$shift_clock -max 1000 $shift_outputs
set_output_delay {*}$shift_clock -min  500 $shift_outputs

# ------------------------------------------------------------------------------
# Register port crossing
# ------------------------------------------------------------------------------
# In shift every scan flop takes SI, and the synchronizer first stages are in
# no chain, so what the clk_core side takes on D from the clk_cfg side is
# never used. The clk_cfg tree is about 300 ps shorter than the clk_core
# tree, so these paths read as hold misses. Their hold checks are dropped,
# and their setup stays timed.
set cfg_sources   [get_cells {u_cfg_if.request* u_cfg_if.hold_*}]
set core_captures [get_pins -of_objects [get_cells {u_cfg_if.u_sync_req.stage1* u_cfg_if.bus_*}] \
                     -filter "name == D"]
set_false_path -hold -from $cfg_sources -to $core_captures

# ------------------------------------------------------------------------------
# Readout crossing
# ------------------------------------------------------------------------------
# In shift scan_clk enters the clk_fab tree at its root mux and skips the
# root delay line and the divider's gate, so it reaches the clk_fab registers
# about 150 ps earlier, against clk_core, than in functional mode. What the
# clk_core side of the readout takes on D from the clk_fab control registers
# is never used in shift, so these hold checks are dropped as well. Their
# setup stays timed, and the chain links (SI) keep their hold checks.
set fab_sources      [get_cells {u_readout.axis_tvalid* u_readout.axis_tlast* \
                                 u_readout.read_pointer* u_readout.second_half*}]
set readout_captures [get_pins -of_objects [get_cells u_readout.*] -filter "name == D"]
set_false_path -hold -from $fab_sources -to $readout_captures

# ------------------------------------------------------------------------------
# Die resets
# ------------------------------------------------------------------------------
# The resets are asynchronous to scan_clk as to every functional clock. The
# sample resets still reach the partitions' rst_smp_n pins in shift, so each
# reset keeps the functional mode's bound and no hold check.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_smp0_n rst_smp1_n rst_smp2_n rst_smp3_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
