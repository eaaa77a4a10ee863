# ==============================================================================
# channel_cts.tcl : clock tree set-up of the channel partition
# ==============================================================================

# The tree is routed on M4 and M5, so its wires are estimated as M5 rather
# than with the platform's slower mean clock layer.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers. Their clock pins come off the net here and
# are driven from the built register tree afterwards.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  puts "clock tree: [$inst getName]/clk off [[$clock_pin getNet] getName] until the tree is built"
  $clock_pin disconnect
}

# ------------------------------------------------------------------------------
# Split clock gates
# ------------------------------------------------------------------------------
# A gate whose registers lie in two groups far apart gets a copy for the
# smaller group, placed at its centre. With one gate, the builder hung part
# of the main group on the branch to the far group, and the rbpower output
# registers at the east edge, with their neighbours, came 55 to 65 ps later
# than the rest of the partition.
set split_gap  [expr {40.0 * [$block getDbUnitsPerMicron]}]
# A group under CLOCK_GATE_SPLIT_MIN registers (8 unless the settings say)
# stays on the gate.
set split_min  [expr {[info exists ::env(CLOCK_GATE_SPLIT_MIN)] ? $::env(CLOCK_GATE_SPLIT_MIN) : 8}]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  set sinks [lsort -integer -index 0 $sinks]

  # Widest gap between neighbours in x
  set cut 0
  set widest 0
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set gap [expr {[lindex $sinks $index 0] - [lindex $sinks [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  if {$widest < $split_gap} continue
  set west [lrange $sinks 0 [expr {$cut - 1}]]
  set east [lrange $sinks $cut end]
  set far [expr {[llength $west] < [llength $east] ? $west : $east}]
  if {[llength $far] < $split_min} continue

  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block [$gated getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  puts [format "clock gate split: %s, %d of %d registers %.1f um away on %s" [$gate getName] \
    [llength $far] [llength $sinks] [expr {$widest / double([$block getDbUnitsPerMicron])}] [$copy getName]]
}
