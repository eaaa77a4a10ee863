# ==============================================================================
# top_views.tcl : top level abstract, timing view and SPEF
# ==============================================================================

# One session writes one corner (SS, TT or FF). With several loaded, the
# fast view takes the slow clock-to-output.
set corner   $::env(VIEW_CORNER)
set out_dir  $::env(VIEW_DIR)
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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/rtsa_top_$corner.spef
read_spef $out_dir/rtsa_top_$corner.spef

# The constraints follow the parasitics, so that the mean clock arrivals
# are measured on extracted wires. The outside driver stays out of the
# view, since the chip drives these pins with its own cells.
set ::skip_port_drivers 1
set ::clock_tree_built  1
read_sdc $::env(TOP_SDC)

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
write_timing_model -library_name rtsa_top_$corner $out_dir/rtsa_top_$corner.lib

report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$corner ne "SS"} { exit }

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The obstructions of the 50 um PLL keep-out in the north-east corner only
# kept the top's cells and wires out. They are dropped before the abstract
# is written, so that the area stays open to the chip.
set block   [ord::get_db_block]
set die     [$block getDieArea]
set keepout [expr {round(50.0 * [$block getDbUnitsPerMicron])}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= [$die xMax] - $keepout && [$box yMin] >= [$die yMax] - $keepout} {
    odb::dbObstruction_destroy $obstruction
  }
}

# The supply pins are the M8 and M9 straps. Their shapes move from the
# special wiring into the pins, with the vias that touch those layers, so
# that no obstruction covers them. They are clipped to the die, which the
# straps pass by 9 nm. The stubs of the lower layers at the die edge are
# dropped.
set supply_layers {M8 M9}
proc touches_supply {sbox} {
  if {![$sbox isVia]} {
    return [expr {[[$sbox getTechLayer] getName] in $::supply_layers}]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL" || $via eq ""} { set via [$sbox getBlockVia] }
  foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
    if {[$layer getName] in $::supply_layers} { return 1 }
  }
  return 0
}

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set straps 0
  foreach wire [$net getSWires] {
    foreach sbox [$wire getWires] {
      if {![touches_supply $sbox]} continue
      if {![$sbox isVia]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$sbox getTechLayer] \
          [expr {max([$sbox xMin], [$die xMin])}] [expr {max([$sbox yMin], [$die yMin])}] \
          [expr {min([$sbox xMax], [$die xMax])}] [expr {min([$sbox yMax], [$die yMax])}]
        $pin setPlacementStatus FIRM
        incr straps
      }
      odb::dbSBox_destroy $sbox
    }
  }
  puts "$net_name pins: $straps straps on [join $supply_layers { and }]"
}

write_abstract_lef $out_dir/rtsa_top.lef
