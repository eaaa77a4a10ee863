# ==============================================================================
# top_eco_1_4.tcl : release 1.4 edits on the routed 1.2 top
# ==============================================================================
# Sourced by eco.tcl once the 1.4 partition views, the 1.4 functional
# constraints and the top's extracted wires are loaded.

# ------------------------------------------------------------------------------
# Chain 19 link
# ------------------------------------------------------------------------------
# Functional mode no longer times hold from clk_cfg into clk_fab, so the
# buffers that it had put between the clk_cfg lockup latch and the first
# readout flop go. The scan pin is joined to the latch output, and the
# buffers left without loads are swept with the other dead cells.
proc link_path {net} {
  set buffers {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $buffers]
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        if {[llength [[[$inst findITerm Y] getNet] getITerms]] > 2} { return {} }
        set next [[$inst findITerm Y] getNet]
        lappend buffers $inst
      }
    }
    if {$next eq ""} { return {} }
    set net $next
  }
  return {}
}

set link_latch ""
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set found [link_path [[$inst findITerm Q] getNet]]
  if {![llength $found]} continue
  if {[string match u_readout.* [[[lindex $found 0] getInst] getName]]} {
    set link_latch $inst
    lassign $found link_pin link_buffers
  }
}
if {$link_latch eq ""} { error "eco: no lockup latch reaches a readout scan flop" }
$link_pin disconnect
$link_pin connect [[$link_latch findITerm Q] getNet]
puts "eco: [[$link_pin getInst] getName]/SI joined to [$link_latch getName]/Q,\
  [llength $link_buffers] link buffers left without loads"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The 1.2 tree holds two leaf buffers that drive nothing. The tree is kept
# as built, so they stay out of the sweep of cells without loads.
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  $inst setDoNotTouch 1
  puts "eco: clock buffer [$inst getName] without loads kept"
}

# ------------------------------------------------------------------------------
# Partition inputs
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] top_boundary_hold.tcl]
