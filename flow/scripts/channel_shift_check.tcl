# ==============================================================================
# channel_shift_check.tcl : scan shift timing of the routed partition
# ==============================================================================

set corner   $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_def $::env(CHANNEL_DEF)
read_spef $::env(CHANNEL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

# ------------------------------------------------------------------------------
# Shift paths
# ------------------------------------------------------------------------------
# With scan_en held at 1 the timer passes no edge through the clock gates,
# so the registers behind them would drop out of the check. The second pass
# holds only the scan flops' SE pins at 1 and leaves the gates free.
puts "shift check, $corner, scan_en held at 1"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_check_types -violators -digits 1
report_checks -path_delay min -group_path_count 5 -format end

unset_case_analysis [get_ports scan_en]
foreach flop [get_cells -filter "ref_name =~ SDFH*"] {
  set_case_analysis 1 [get_pins -of_objects $flop -filter "name == SE"]
}

puts "shift check, $corner, scan flops held in shift, clock gates free"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_check_types -violators -digits 1
report_checks -path_delay min -group_path_count 5 -format end
