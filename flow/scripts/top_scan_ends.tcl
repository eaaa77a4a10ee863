# ==============================================================================
# top_scan_ends.tcl : every chain end retimed by a latch before its port
# ==============================================================================

set block [ord::get_db_block]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# ------------------------------------------------------------------------------
# Clock of each latch
# ------------------------------------------------------------------------------
# A DLLx1 is open while its clock is low, so the chain end reaches its port
# half a scan_clk period after the edge and the tester's hold after the edge
# is kept (specification section 11). A top chain's latch takes the clock net
# of its last element. A partition chain's last flop lies inside the
# partition, so its latch takes the clock net of the nearest top register on
# clk_core, whose leaves meet the partitions' registers (section 12.4).
proc launching_pin {net} {
  for {set step 0} {$step < 16} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set core_registers {}
foreach cell [all_registers -clock [get_clocks clk_core] -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend core_registers $inst
}

proc nearest_register {registers x y} {
  set best ""
  set best_distance 1e18
  foreach inst $registers {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Latches
# ------------------------------------------------------------------------------
# Each port keeps the buffer that drives it, and the latch goes before that
# buffer. It is placed beside the chain's last element, or the partition's
# pin, so that the chain end reaches it before it opens and the long wire
# to the port, if any, follows it.
set ends {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set port_buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan ends: [$bterm getName] is not driven by a buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  set end_net [$buffer_input getNet]
  set launch [launching_pin $end_net]
  if {$launch eq ""} {
    error "scan ends: no chain element drives [$bterm getName]"
  }
  set element [$launch getInst]

  if {[[$element getMaster] getType] eq "BLOCK"} {
    set pin [$launch getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set clock_source [nearest_register $core_registers $x $y]
  } else {
    lassign [$element getLocation] x y
    set clock_source $element
  }
  set clock_net [[$clock_source findITerm CLK] getNet]

  set latch [odb::dbInst_create $block $latch_master "scan_lockup_end_$chain"]
  set latch_net [odb::dbNet_create $block "scan_end_$chain"]
  $buffer_input disconnect
  [$latch findITerm D] connect $end_net
  [$latch findITerm Q] connect $latch_net
  [$latch findITerm CLK] connect $clock_net
  $buffer_input connect $latch_net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  lappend ends [list $chain [$latch getName] [$element getName] [$clock_source getName] [$clock_net getName]]
}
if {[llength $ends] != 20} {
  error "scan ends: [llength $ends] chain ends retimed, 20 expected"
}

# The grid's connection rules are applied again for the new latches.
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# The top's chain file gains each of its chains' end latch, whose input has
# the polarity that follows the chain's last element.
set file [open $::env(REPORTS_DIR)/4_scan_ends.rpt w]
puts $file "# chain, end latch, last element, register whose clock net it takes, clock net"
foreach end [lsort -integer -index 0 $ends] {
  puts $file [join $end " "]
}
close $file

set chains_file $::env(REPORTS_DIR)/4_scan_chains.rpt
set file [open $chains_file]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set last [dict create]
foreach line $lines {
  if {[string match "#*" $line]} continue
  lassign $line chain position element kind polarity
  dict set last $chain [list $position $kind $polarity]
}
set file [open $chains_file a]
foreach end [lsort -integer -index 0 $ends] {
  set chain [lindex $end 0]
  if {![dict exists $last $chain]} continue
  lassign [dict get $last $chain] position kind polarity
  if {$kind eq "flop"} {
    set polarity [expr {$polarity eq "true" ? "inverted" : "true"}]
  }
  puts $file "$chain [expr {$position + 1}] [lindex $end 1] lockup $polarity"
}
close $file
puts "scan ends: [llength $ends] chain ends retimed, in $::env(REPORTS_DIR)/4_scan_ends.rpt"
