# ==============================================================================
# break_placed.tcl : illegal SRAMs and an open VSS pin
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc bank {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no SRAM $name in the placed design" }
  return $inst
}

# A fixed instance must be released before it can be moved.
proc move {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

set ring_0  [bank {g_ring\[0\].u_ring.u_ram}]
set ring_1  [bank {g_ring\[1\].u_ring.u_ram}]
set ring_2  [bank {g_ring\[2\].u_ring.u_ram}]
set ring_3  [bank {g_ring\[3\].u_ring.u_ram}]
set twiddle [bank u_twiddle.u_ram]

# Bank 1 onto bank 0
move $ring_1 {*}[$ring_0 getLocation]
puts "placed_bad: [$ring_1 getName] moved onto [$ring_0 getName]"

# Bank 2 onto the die edge, below the core and off its supply vias
lassign [$ring_2 getLocation] x y
move $ring_2 $x 0
puts "placed_bad: [$ring_2 getName] moved down to the die edge"

# Bank 3 left movable
$ring_3 setPlacementStatus PLACED
puts "placed_bad: [$ring_3 getName] made PLACED"

# Twiddle bank upside down, which takes its pins off the M4 tracks
set status [$twiddle getPlacementStatus]
set origin [$twiddle getLocation]
$twiddle setPlacementStatus PLACED
$twiddle setOrient MX
$twiddle setLocation {*}$origin
$twiddle setPlacementStatus $status
puts "placed_bad: [$twiddle getName] turned to MX"

# VSS of the first logic cell taken off its net
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  set ground [$inst findITerm VSS]
  if {$ground eq "NULL" || [$ground getNet] eq "NULL"} continue
  $ground disconnect
  puts "placed_bad: [$inst getName]/VSS disconnected"
  break
}
