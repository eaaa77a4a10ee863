# ==============================================================================
# top_shift_check.tcl : scan shift timing of the routed top
# ==============================================================================

set corner   $::env(SHIFT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $::env(CHANNEL_VIEWS)/rtsa_channel_$corner.lib

# ------------------------------------------------------------------------------
# Routed top
# ------------------------------------------------------------------------------
read_db $::env(TOP_DB)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

# ------------------------------------------------------------------------------
# Shift paths
# ------------------------------------------------------------------------------
# With scan_en held at 1 the timer passes no edge through a clock gate, so
# the registers behind the gates would drop out of the check. The second
# pass holds only the scan flops' SE pins at 1 and leaves the gates free.
proc shift_report {label} {
  puts "shift check, $::env(SHIFT_CORNER), $label"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_check_types -violators -digits 1
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay min -digits 1
  return [worst_slack -min]
}

set held [shift_report "scan_en held at 1"]

unset_case_analysis [get_ports scan_en]
foreach flop [get_cells -filter "ref_name =~ SDFH*"] {
  set_case_analysis 1 [get_pins -of_objects $flop -filter "name == SE"]
}
set free [shift_report "scan flops held in shift, clock gates free"]

set worst [expr {min($held, $free)}]
puts [format "shift check %s: worst hold slack %.1f ps" $corner $worst]
if {$worst < 0} {
  error "shift hold misses at $corner"
}
