# ==============================================================================
# handoff_design.tcl : routed layout of one level and corner, and its slack
# ==============================================================================

set level    $::env(HANDOFF_LEVEL)
set corner   $::env(HANDOFF_CORNER)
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

if {$level eq "rtsa_top"} {
  read_liberty $lib_dir/fakeram7_256x256.lib
  read_liberty $::env(CHANNEL_VIEWS)/rtsa_channel_$corner.lib
} else {
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram7_256x32.lib
}

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
# Worst setup and hold slack of the level, then of the paths from each input
# and to each output, in ps.
proc handoff_figures {} {
  set figures [list setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
  foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    foreach {check side} {setup max hold min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
      } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
      }
      if {[llength $paths]} {
        lappend figures $port/$check [get_property [lindex $paths 0] slack]
      }
    }
  }
  return $figures
}
