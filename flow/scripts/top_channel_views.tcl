# ==============================================================================
# top_channel_views.tcl : partition abstract and timing view
# ==============================================================================

# One session writes one corner (SS, TT or FF). With several loaded, the
# fast view takes the slow clock-to-output, which would hide hold misses at
# the top.
set corner   $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set out_dir  $::env(VIEW_DIR)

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
# Placed partition
# ------------------------------------------------------------------------------
read_db $::env(CHANNEL_DB)

# The outside driver stays out of the view, because the top drives these
# pins with its own cells.
set ::skip_port_drivers 1
read_sdc $::env(CHANNEL_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The top adds its own source latency, so the view carries none.
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name rtsa_channel_$corner $out_dir/rtsa_channel_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/rtsa_channel.lef
}
