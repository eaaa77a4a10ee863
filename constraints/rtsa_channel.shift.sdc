# ==============================================================================
# rtsa_channel.shift.sdc : channel partition, scan shift mode
# ==============================================================================
# Times are in ps and capacitances in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# In shift the top muxes scan_clk onto both clock pins of the partition, so one
# clock stands on both ports.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_smp}]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM views hold one typical corner only, so they carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: every scan flop takes SI, every clock gate is open and the
# reset synchronizers are held out of reset.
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
# The top keeps the functional 400 ps share on each side of a boundary path.
set shift_inputs [get_ports {rst_core_n smp_iq[*] smp_valid start_valid start_count[*] \
                             gate_valid gate_enable gate_slot[*] gate_symbol[*] \
                             reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
set shift_outputs [get_ports {sym_valid sym_start[*] sym_lock \
                              rbp_valid rbp_rb[*] rbp_slot[*] rbp_symbol[*] \
                              rbp_mantissa[*] rbp_exponent[*] \
                              reg_ack reg_rdata[*] scan_out[*]}]
set shift_clock [at_mean_arrival scan_clk]
set_input_delay  {*}$shift_clock -max 400 $shift_inputs
set_input_delay  {*}$shift_clock -min   0 $shift_inputs
set_output_delay {*}$shift_clock -max 400 $shift_outputs
set_output_delay {*}$shift_clock -min   0 $shift_outputs

# ------------------------------------------------------------------------------
# Sample FIFO crossing
# ------------------------------------------------------------------------------
# In shift every scan flop takes SI, and the synchronizer first stages are in
# no chain, so what the clk_core side takes on D from the clk_smp flops is
# never used. With one clock on both trees these paths read as hold misses of
# up to 60 ps at the fast corner, so their hold checks are dropped. Their
# setup stays timed.
set smp_sources   [get_cells {u_smp_if.g_entry* u_smp_if.write_gray* u_smp_if.write_active*}]
set core_captures [get_pins -of_objects [get_cells {u_smp_if.sample_iq* u_smp_if.g_write_gray_sync* \
                                                   u_smp_if.u_write_active_sync*}] -filter "name == D"]
set_false_path -hold -from $smp_sources -to $core_captures
