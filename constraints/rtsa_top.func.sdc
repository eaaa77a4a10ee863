# ==============================================================================
# rtsa_top.func.sdc : top level, functional mode
# ==============================================================================
# Times are in ps and capacitances in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period 1000 [get_ports clk_core]

# clk_fab is the divider's clock gate output. The gate passes every second
# clk_core pulse, so the clock is high for 500 ps of its 2000 ps period.
set fab_gate [get_pins {u_rst_clk*fab*/GCLK}]
create_generated_clock -name clk_fab -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} $fab_gate

# clk_core would otherwise pass the gate as well and time the clk_fab
# registers a second time as clk_core registers, at every clk_core edge. It
# stops at the clk_fab root mux, one pin after the gate, because a stop on
# the gate output itself also drops the clk_fab source latency.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] \
  [get_pins {u_rst_clk*u_mux_fab*/A1}]

# axis_aclk is clk_fab forwarded to the host, so it is generated on the port
# and the AXI4-Stream budgets count from it.
create_generated_clock -name axis_aclk -source $fab_gate -master_clock clk_fab \
  -edges {1 2 3} [get_ports axis_aclk]

create_clock -name clk_smp0 -period  8138 [get_ports clk_smp0]
create_clock -name clk_smp1 -period  8138 [get_ports clk_smp1]
create_clock -name clk_smp2 -period  8138 [get_ports clk_smp2]
create_clock -name clk_smp3 -period  8138 [get_ports clk_smp3]
create_clock -name clk_cfg  -period 20000 [get_ports clk_cfg]

set_clock_uncertainty -setup  30.0 [get_clocks clk_core]
set_clock_uncertainty -setup  60.0 [get_clocks {clk_fab axis_aclk}]
set_clock_uncertainty -setup 244.2 [get_clocks clk_smp*]
set_clock_uncertainty -setup 600.0 [get_clocks clk_cfg]
set_clock_uncertainty -hold    8.0 [all_clocks]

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
# Functional mode: the root muxes select the functional clocks, and the scan
# enable is held low at every scan flop and clock gate.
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
# clk_smp0 to clk_smp3: sample links (west edge)
# ------------------------------------------------------------------------------
foreach channel {0 1 2 3} {
  set smp_inputs [get_ports "smp${channel}_iq[*] smp${channel}_valid"]
  set smp_clock  [at_mean_arrival clk_smp$channel]
  set_input_delay {*}$smp_clock -max 3700 $smp_inputs
  set_input_delay {*}$smp_clock -min  400 $smp_inputs
}

# ------------------------------------------------------------------------------
# clk_core: SSB timing messages (north edge)
# ------------------------------------------------------------------------------
set core_clock [at_mean_arrival clk_core]
set_input_delay  {*}$core_clock -max 450 [get_ports {ssb_data[*] ssb_valid}]
set_input_delay  {*}$core_clock -min   0 [get_ports {ssb_data[*] ssb_valid}]
set_output_delay {*}$core_clock -max 450 [get_ports ssb_ready]
set_output_delay {*}$core_clock -min   0 [get_ports ssb_ready]

# ------------------------------------------------------------------------------
# clk_core: scan ports (south edge)
# ------------------------------------------------------------------------------
# The chains carry data only in shift. Functional mode times them loosely
# against clk_core so that the chain ends stay constrained.
set scan_inputs  [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set_input_delay  {*}$core_clock -max 100 $scan_inputs
set_input_delay  {*}$core_clock -min   0 $scan_inputs
set_output_delay {*}$core_clock -max 100 $scan_outputs
set_output_delay {*}$core_clock -min   0 $scan_outputs

# ------------------------------------------------------------------------------
# clk_cfg: register port (north edge)
# ------------------------------------------------------------------------------
set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set cfg_clock   [at_mean_arrival clk_cfg]
set_input_delay  {*}$cfg_clock -max 10000 $cfg_inputs
set_input_delay  {*}$cfg_clock -min     0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 10000 $cfg_outputs
set_output_delay {*}$cfg_clock -min     0 $cfg_outputs

# ------------------------------------------------------------------------------
# axis_aclk: AXI4-Stream readout (east edge)
# ------------------------------------------------------------------------------
# The host samples against the forwarded clock at the pin, so these delays
# name axis_aclk itself and no mean arrival.
set_input_delay  -clock axis_aclk -max 900 [get_ports axis_tready]
set_input_delay  -clock axis_aclk -min   0 [get_ports axis_tready]
set_output_delay -clock axis_aclk -max 800 [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]
set_output_delay -clock axis_aclk -min   0 [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# Register handshake: request and acknowledge pass sync_bit pairs while
# address and data stay still, so each direction is bounded to one clk_core
# period and hold across it is meaningless.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Die resets are asynchronous to every clock. Their synchronizers need only a
# bounded path to their clear pins.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_smp0_n rst_smp1_n rst_smp2_n rst_smp3_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
