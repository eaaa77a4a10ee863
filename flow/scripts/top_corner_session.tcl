# ==============================================================================
# top_corner_session.tcl : a final top extracted and constrained at one corner
# ==============================================================================
# Sourced with SESSION_CORNER, CHANNEL_VIEWS, TOP_DB and SESSION_SDC set.

set corner   $::env(SESSION_CORNER)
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
# Final top
# ------------------------------------------------------------------------------
read_db $::env(TOP_DB)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(SESSION_SDC)
