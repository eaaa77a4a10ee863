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
