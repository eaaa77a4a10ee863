# ==============================================================================
# partition_input_hold.tcl : hold slack at every partition input, one corner
# ==============================================================================
# INPUT_PARASITICS is "extract" (the router's extraction of the database)
# or a SPEF of the corner, such as the sign-off command's. The table has
# the columns end and slack, as margin_compare.py reads them.

set corner   $::env(INPUT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $::env(PARTITION_VIEWS)/rtsa_channel_$corner.lib
read_db $::env(TOP_DB)

if {$::env(INPUT_PARASITICS) eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  read_spef $::env(INPUT_PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(INPUT_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(INPUT_TABLE) w]
puts $out "end\tslack\tclock_pin"
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rtsa_channel"] -filter "direction == input"] {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {![llength $paths]} continue
  set slack [expr {[get_property [lindex $paths 0] slack]}]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set clock_pin [get_property [get_pins $cell/clk_core] arrival_max_rise]
  puts $out [format "%s\t%.2f\t%.2f" [get_full_name $pin] $slack $clock_pin]
  incr count
}
close $out
puts "partition inputs: $count pins timed at $corner on $::env(INPUT_PARASITICS)"
