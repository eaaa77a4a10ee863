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
set shift_clock [at_mean_arrival scan_clk]
set_input_delay  {*}$shift_clock -max 1000 $shift_inputs
set_input_delay  {*}$shift_clock -min    0 $shift_inputs
set_output_delay {*}$shift_clock -max 1000 $shift_outputs
set_output_delay {*}$shift_clock -min    0 $shift_outputs
