# ==============================================================================
# top_pins.tcl : die pins by edge
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_name $port }]
}

# The keep-out is the blockage in the north-east corner.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout_x [$box xMin]
  }
}

# ------------------------------------------------------------------------------
# Sample links (west)
# ------------------------------------------------------------------------------
# Each die port sits level with the pin of partition N that it feeds, the
# name's smp becoming smpN (smp_iq[5] of u_chan2 is fed by smp2_iq[5]).
set partition_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtsa_channel"} continue
  regexp {^u_chan(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set partition_east [expr {max($partition_east, [$box xMax])}]

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin_box [$mterm getBBox]
    if {[$pin_box xMin] > 0 || [$mterm getSigType] ne "SIGNAL"} continue

    regsub {smp} [$mterm getName] "smp$index" port
    if {[$block findBTerm $port] eq "NULL"} {
      error "no die port $port for the west pin [$mterm getName] of [$inst getName]"
    }
    set y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    place_pin -pin_name $port -layer M4 -location [list 0 [um $y]] -force_to_die_boundary
  }
}

# ------------------------------------------------------------------------------
# Clocks, SSB and register port (north)
# ------------------------------------------------------------------------------
# clk_core enters just west of the keep-out, at the root of the trunk.
place_pin -pin_name clk_core -layer M5 \
  -location [list [um [expr {$keepout_x - round(2.0 * $dbu)}]] [um [$die yMax]]] \
  -force_to_die_boundary

set north_x0 [um [expr {$partition_east + round(2.0 * $dbu)}]]
set north_x1 [um [expr {$keepout_x - round(5.0 * $dbu)}]]
set_io_pin_constraint -region top:$north_x0-$north_x1 -pin_names [port_names \
  {ssb_* cfg_* clk_cfg rst_cfg_n rst_core_n scan_clk}]

# ------------------------------------------------------------------------------
# AXI4-Stream (east)
# ------------------------------------------------------------------------------
# The readout settles at the east edge between the two grid bank rows, whose
# read data it gathers. The pins span the two rows' middles beside it.
set banks_south [$die yMax]
set banks_north [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  set banks_south [expr {min($banks_south, [$box yMin] + [$box dy] / 2)}]
  set banks_north [expr {max($banks_north, [$box yMax] - [$box dy] / 2)}]
}
set_io_pin_constraint -region right:[um $banks_south]-[um $banks_north] \
  -pin_names [port_names axis_*]

# ------------------------------------------------------------------------------
# Test (south)
# ------------------------------------------------------------------------------
set south_x0 [um [expr {$partition_east + round(2.0 * $dbu)}]]
set south_x1 [um [expr {[$die xMax] - round(2.0 * $dbu)}]]
set_io_pin_constraint -region bottom:$south_x0-$south_x1 -pin_names [port_names \
  {scan_en test_mode scan_in[*] scan_out[*]}]
