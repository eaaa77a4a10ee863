# ==============================================================================
# channel_chain_ends.tcl : each chain end's port buffer beside its pin
# ==============================================================================

# A chain ends on whichever flop the stitch reached last, and placement may
# leave the port buffer anywhere between that flop and the pin. Far from the
# pin, the buffer leaves the wire to the edge behind the partition's pin,
# where the top reads its slew: 299 ps at SS on scan_out[2] of the first 1.6
# layout, whose buffer stood 124 um inside, and the top's ECO stage buffered
# after the pin without reaching it. Each chain end's port buffer is moved
# beside its pin, and the wire from the flop is repaired on its input side.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0

foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "chain ends: [$bterm getName] is not driven by a buffer"
  }

  set pin    [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  incr moved
}

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
puts "chain ends: $moved port buffers beside their pins"
