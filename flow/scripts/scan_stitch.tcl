# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
# The port whose clock reaches a net, followed back through clock gates and
# buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} { set next [$input getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

# The net on an output pin, made if the pin drives nothing yet.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops in serpentine order over bands of rows, west to east on even bands.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set index [expr {$y / $band}]
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------
set sample_flops {}
set core_flops   {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_root [[$inst findITerm CLK] getNet]] {
    clk_smp  { lappend sample_flops $inst }
    clk_core { lappend core_flops $inst }
    default  { error "scan flop [$inst getName] has no clock from clk_core or clk_smp" }
  }
}

set dbu  [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]
set sample_flops [serpentine $sample_flops $band]
set core_flops   [serpentine $core_flops $band]

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# The clk_core flops are cut into even runs, one per chain, and chain 0
# carries the clk_smp flops in the middle of its run. A chain end pulls its
# flop towards the scan port on the east edge, which would drag a sample flop
# out of the west-edge FIFO and stretch the clk_smp tree across the block.
set chain_count  4
set total        [expr {[llength $sample_flops] + [llength $core_flops]}]
set chain_length [expr {($total + $chain_count - 1) / $chain_count}]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set room [expr {$chain == 0 ? $chain_length - [llength $sample_flops] : $chain_length}]
  set last [expr {min($first + $room, [llength $core_flops]) - 1}]
  lappend chains [lrange $core_flops $first $last]
  set first [expr {$last + 1}]
}
set head [lindex $chains 0]
set half [expr {[llength $head] / 2}]
lset chains 0 [concat [lrange $head 0 [expr {$half - 1}]] $sample_flops [lrange $head $half end]]

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set link [$scan_in getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $link
  }

  set previous_root ""
  set previous_flop ""
  foreach flop [lindex $chains $chain] {
    set root [clock_root [[$flop findITerm CLK] getNet]]

    # A DLLx1 clocked by the launching tree holds the bit for half a cycle
    # where the chain passes between the clk_core and clk_smp trees, since
    # the two are skewed apart in shift.
    if {$previous_root ne "" && $root ne $previous_root} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_[incr lockups]"]
      [$lockup findITerm D] connect $link
      [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set link [output_net $lockup Q]
    }

    [$flop findITerm SI] connect $link
    set link [output_net $flop QN]
    set previous_root $root
    set previous_flop $flop
  }

  # The RTL ties scan_out low. The port gets a net of its own, the ties that
  # drove it go, and a buffer drives it from the last flop of the chain.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net  [$scan_out getNet]
  if {[llength [$old_net getBTerms]] > 1} {
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $port_net
  } else {
    set port_net $old_net
  }
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $port_net

  puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
