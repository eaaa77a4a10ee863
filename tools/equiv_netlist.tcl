# ==============================================================================
# equiv_netlist.tcl : placed netlist for the equivalence check
# ==============================================================================

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Physical-only cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
  }
  if {!$signal && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(PLACED_NETLIST)

# Scan outputs
# The RTL ties scan_out low and the reference drops the port, so the compared
# copy loses the ports too. The chain buffers stay and drive nothing.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
puts "equivalence netlist: [llength [$block getInsts]] instances, left out: $physical"
