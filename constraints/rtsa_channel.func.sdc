# ==============================================================================
# rtsa_channel.func.sdc : channel partition, functional mode
# ==============================================================================
# Times are in ps and capacitances in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_smp  -period 8138 [get_ports clk_smp]

set_clock_uncertainty -setup  30.0 [get_clocks clk_core]
set_clock_uncertainty -setup 244.2 [get_clocks clk_smp]
set_clock_uncertainty -hold    8.0 [get_clocks {clk_core clk_smp}]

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
# Functional mode holds the scan enable and the test clock selects low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# clk_smp: sample link (west edge)
# ------------------------------------------------------------------------------
# The die budget of 3700/400 ps plus 100 ps for the top's edge strip.
set smp_inputs [get_ports {smp_iq[*] smp_valid}]
set smp_clock  [at_mean_arrival clk_smp]
set_input_delay {*}$smp_clock -max 3800 $smp_inputs
set_input_delay {*}$smp_clock -min  400 $smp_inputs

# ------------------------------------------------------------------------------
# clk_core: top-side ports (east edge)
# ------------------------------------------------------------------------------
# Every east-edge path runs from a top register over wire and buffers to a
# partition register, so the top is given 400 ps of each 1000 ps cycle.
set core_inputs [get_ports {rst_core_n start_valid start_count[*] \
                            gate_valid gate_enable gate_slot[*] gate_symbol[*] \
                            reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
set core_outputs [get_ports {sym_valid sym_start[*] sym_lock \
                             rbp_valid rbp_rb[*] rbp_slot[*] rbp_symbol[*] \
                             rbp_mantissa[*] rbp_exponent[*] \
                             reg_ack reg_rdata[*] scan_out[*]}]
set core_clock [at_mean_arrival clk_core]
set_input_delay  {*}$core_clock -max 400 $core_inputs
set_input_delay  {*}$core_clock -min   0 $core_inputs
set_output_delay {*}$core_clock -max 400 $core_outputs
set_output_delay {*}$core_clock -min   0 $core_outputs

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# Sample FIFO: Gray pointers and words are bounded to one clk_core period, so
# the pointer bits settle within one sampling edge and no word changes after
# its pointer. Hold across the crossing is meaningless.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# rst_smp_n is the die reset of the sample link, asynchronous to both clocks.
# Its synchronizers need only a bounded path to their clear pins.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
