# ==============================================================================
# channel_views.tcl : hand-off views of one corner
# ==============================================================================

# One session writes one corner. With several corners loaded, the fast
# view would take the slow clock-to-output and hide hold misses at the top.
set corner   $::env(VIEW_CORNER)
set out_dir  $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------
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

# ------------------------------------------------------------------------------
# Routed partition
# ------------------------------------------------------------------------------
read_def $::env(CHANNEL_DEF)

# The top drives these pins with its own cells, so the view leaves out the
# driver that the constraints put on every input. Counted in, it made every
# arc about 25 ps slower and hid hold misses at the top.
set ::skip_port_drivers 1
set ::clock_tree_built  1
read_sdc $::env(CHANNEL_SDC)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/rtsa_channel_$corner.spef
read_spef $out_dir/rtsa_channel_$corner.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name rtsa_channel_$corner $out_dir/rtsa_channel_$corner.lib

if {$corner eq "SS"} {
  write_verilog $out_dir/rtsa_channel.v
  write_abstract_lef -bloat_occupied_layers $out_dir/rtsa_channel.lef
}

report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min_max -format end -group_path_count 5
