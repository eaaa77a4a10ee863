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
# Two groups along the south edge
# ------------------------------------------------------------------------------
# Every SRAM has its pins on one side edge (west in R0, east in MY). The two
# banks of a ring half face each other across a channel, where the transform
# datapath reaches both pin edges.
#
# The SRAMs block M2 to M4 over 42 of the 62.1 um, so horizontal wires pass
# an SRAM only in the strip above it. One row of all five left 700 nets to
# cross 550 tracks there, wherever it stood. Half A therefore stands at the
# west end and half B at the east end, each crossed only by its own ports
# and those of the logic above it. The twiddle bank backs onto half B with
# its pins facing the middle, where the logic has the full height to route
# over.
set core      [$block getCoreArea]
set dbu       [$block getDbUnitsPerMicron]
set site      [expr {round(0.054 * $dbu)}]
set east_gap  [expr {round(20.0 * $dbu)}]
set pair_gap  [expr {round(12.0 * $dbu)}]
set back_gap  [expr {round(2.0 * $dbu)}]

proc place_group {placements x y core site dbu} {
  foreach {inst orient gap_after} $placements {
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site - 1) / $site) * $site}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "[$inst getName]: $orient at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap_after}]
  }
}

set west_group [list \
  [lindex $ring_banks 0] MY $pair_gap \
  [lindex $ring_banks 1] R0 0]
set east_group [list \
  $twiddle               R0 $back_gap \
  [lindex $ring_banks 2] MY $pair_gap \
  [lindex $ring_banks 3] R0 0]

set east_width 0
foreach {inst orient gap_after} $east_group {
  set east_width [expr {$east_width + [[$inst getMaster] getWidth] + $gap_after}]
}

# The SRAM pins lie on M4 tracks only when the row's foot is on a whole
# number of track pitches.
set m4_tracks [$block findTrackGrid [[$block getTech] findLayer M4]]
set m4_y      [$m4_tracks getGridY]
set m4_pitch  [expr {[lindex $m4_y 1] - [lindex $m4_y 0]}]
set foot      [expr {(([$core yMin] + $m4_pitch - 1) / $m4_pitch) * $m4_pitch}]

place_group $west_group [$core xMin] $foot $core $site $dbu
place_group $east_group [expr {[$core xMax] - $east_gap - $east_width}] $foot $core $site $dbu

# ------------------------------------------------------------------------------
# Strips above the groups
# ------------------------------------------------------------------------------
# Every wire that passes a group runs in the 20 um above it, so soft
# blockages keep the logic out of there. Repair and hold buffers may still
# be placed in them.
set strip_bottom [expr {[$core yMin] + round(44.0 * $dbu)}]
foreach group [list $west_group $east_group] {
  set left  [$core xMax]
  set right [$core xMin]
  foreach {inst orient gap_after} $group {
    set box   [$inst getBBox]
    set left  [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  set blockage [odb::dbBlockage_create $block $left $strip_bottom $right [$core yMax]]
  $blockage setSoft
  puts [format "soft blockage: %.1f to %.1f um above the SRAMs" \
    [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
}
