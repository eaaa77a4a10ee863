# ==============================================================================
# channel_macros.tcl : SRAM row of the channel partition
# ==============================================================================

# ------------------------------------------------------------------------------
# Find the banks
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set ring_banks {}
set twiddle_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64  { lappend ring_banks $inst }
    fakeram7_256x32 { lappend twiddle_banks $inst }
  }
}
if {[llength $ring_banks] != 4 || [llength $twiddle_banks] != 1} {
  error "expected four ring banks and one twiddle bank, found [llength $ring_banks] and [llength $twiddle_banks]"
}

# Bank order follows the instance names, which carry the bank number.
set bank_names [lsort -dictionary [lmap inst $ring_banks { $inst getName }]]
set ring_banks [lmap name $bank_names { $block findInst $name }]
set twiddle [lindex $twiddle_banks 0]

# ------------------------------------------------------------------------------
# Row along the south edge
# ------------------------------------------------------------------------------
# Every SRAM has its pins on one side edge (west in R0, east in MY). Banks of
# one ring half face each other across a channel, and the twiddle bank faces
# its own channel between the halves, so the transform datapath reaches all
# five pin edges from the rows above.
set core      [$block getCoreArea]
set dbu       [$block getDbUnitsPerMicron]
set site      [expr {round(0.054 * $dbu)}]
set row       [expr {round(0.270 * $dbu)}]
set row_start [expr {round(52.0 * $dbu)}]
set pair_gap  [expr {round(12.0 * $dbu)}]
set table_gap [expr {round(8.0 * $dbu)}]
set back_gap  [expr {round(2.0 * $dbu)}]

set placements [list \
  [lindex $ring_banks 0] MY $pair_gap \
  [lindex $ring_banks 1] R0 $table_gap \
  $twiddle               R0 $back_gap \
  [lindex $ring_banks 2] MY $pair_gap \
  [lindex $ring_banks 3] R0 0]

set x [expr {[$core xMin] + $row_start}]
set y [$core yMin]
foreach {inst orient gap_after} $placements {
  set x [expr {[$core xMin] + (($x - [$core xMin] + $site - 1) / $site) * $site}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "[$inst getName]: $orient at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  set width [[$inst getMaster] getWidth]
  set x [expr {$x + $width + $gap_after}]
}
