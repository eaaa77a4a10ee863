# ==============================================================================
# top_clock_check.tcl : clock arrivals of the routed top, one corner
# ==============================================================================

# One corner a session, because a generated clock's latency mixes the
# corners when several are loaded.
set corner   $::env(CHECK_CORNER)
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
read_liberty $::env(CHANNEL_VIEWS)/rtsa_channel_$corner.lib

read_db $::env(TOP_DB)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)

source [file join [file dirname [info script]] top_clock_report.tcl]
report_top_clocks $::env(REPORT_DIR)/clocks_$corner.rpt
report_hold_classes $::env(REPORT_DIR)/hold_$corner.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_hold_buffers $::env(REPORT_DIR)/hold_buffers.rpt
