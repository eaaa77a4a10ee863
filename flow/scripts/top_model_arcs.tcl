# ==============================================================================
# top_model_arcs.tcl : port-to-register arcs of the routed top or its model
# ==============================================================================

# ARC_VIEW is layout (the routed top with its parasitics and the partition
# views) or model (the top's own Liberty cell in a shell netlist). Both get
# the same port constraints, so that the slacks differ only by the arcs.
set corner   $::env(ARC_CORNER)
set view     $::env(ARC_VIEW)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {$view eq "layout"} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/fakeram7_256x256.lib
  read_liberty $::env(CHANNEL_VIEWS)/rtsa_channel_$corner.lib
  read_db $::env(TOP_DB)
  read_spef $::env(TOP_SPEF)
} else {
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  read_liberty $::env(TOP_LIB)
  read_verilog $::env(TOP_SHELL)
  link_design rtsa_top_shell
}

# ------------------------------------------------------------------------------
# Port constraints
# ------------------------------------------------------------------------------
# Derates, drivers and loads are those of the functional SDC. Clock
# uncertainty is left out, since it adds the same to both views.
create_clock -name clk_core -period  1000 [get_ports clk_core]
create_clock -name clk_smp0 -period  8138 [get_ports clk_smp0]
create_clock -name clk_smp1 -period  8138 [get_ports clk_smp1]
create_clock -name clk_smp2 -period  8138 [get_ports clk_smp2]
create_clock -name clk_smp3 -period  8138 [get_ports clk_smp3]
create_clock -name clk_cfg  -period 20000 [get_ports clk_cfg]
set_propagated_clock [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set skipped {clk_core clk_smp0 clk_smp1 clk_smp2 clk_smp3 clk_cfg scan_clk scan_en test_mode}
set data_inputs [lsort [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $skipped} continue
  set name
}]]

# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------
# Every data input is set at zero delay against one clock at a time, and
# the worst path from it to that clock's registers gives the arc as slack.
set table [open $::env(ARC_TABLE) w]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set_input_delay 0 -clock $clock [get_ports $data_inputs]
  foreach port $data_inputs {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
      foreach path $paths {
        puts $table [format "%-16s %-9s %-5s %10.4f" $port $clock $check [get_property $path slack]]
      }
    }
  }
}
close $table
puts "arcs of the $view view: $::env(ARC_TABLE)"
