# ==============================================================================
# scan_order.tcl : a level's chains ordered along its built clock tree
# ==============================================================================
# Sourced after clock tree synthesis and before any hold repair, by a hook
# that first sets first_chain (the scan port of the level's first chain)
# and chain_count.
#
# The chains are stitched after global placement, before the tree exists,
# so a link between neighbours in placement often joins two branches of the
# tree (two clock gates, or a gate and the free tree). Such a link loses the
# shared clock path at the branch point: the derates of both unshared parts
# and the uncertainty come on top of any skew, and a QN to SI link has only
# a clock-to-output and a short wire against them. In the release 1.1 top,
# 1,924 of the 5,398 links joined two branches and carried 97% of the scan
# hold buffers, while the 2,747 links inside one leaf carried three.
#
# Here each run of flops of one functional clock keeps its positions in the
# chains and its lockup latches (specification section 11), so chain lengths
# and latches stay as the stitch made them, while a flop may move to another
# chain within its run. Inside a run the flops go branch by branch, leaf by
# leaf, and inside a leaf by nearest neighbour. The next branch is the
# nearest of those whose mean clock arrival at the fast corner lies within
# BRANCH_WINDOW of the latest one left. The step runs before hold repair,
# while a link carries only the few buffers that placement put on it.

foreach setting {first_chain chain_count} {
  if {![info exists ${setting}]} { error "scan order: $setting is not set" }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Placement repair may put buffers or inverter pairs on a link; both are
# followed, and the inverters are counted for the polarity of each bit.
proc is_link_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}
proc inversions {iterms} {
  set count 0
  foreach iterm $iterms {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} { incr count }
  }
  return $count
}

if {![info exists ::estimates_from_rules]} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------
proc scan_element {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDFH* $master] && $pin eq "SI"} { return flop }
  if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} { return lockup }
  return ""
}

# The element that a net feeds, as {kind instance net buffer_inputs}:
# buffers that the flow put on a link are followed, and a chain ends at its
# scan_out port, which the flow drives through port and repair buffers.
proc next_element {net} {
  set buffers {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set found ""
    set through ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set kind [scan_element $iterm]
      if {$kind ne ""} {
        lappend found [list $kind [$iterm getInst] $net $buffers]
      } elseif {[is_link_cell [$iterm getInst]]} {
        lappend through $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list end $bterm $net $buffers]
      }
    }
    if {[llength $found] == 1} { return [lindex $found 0] }
    if {[llength $found] > 1} { error "scan order: net [$net getName] feeds [llength $found] scan pins" }
    # Of several buffers, the one that leads on to a scan pin or port
    set onward ""
    foreach iterm $through {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {[catch {next_element $output}]} continue
      lappend onward $iterm
    }
    if {[llength $onward] != 1} { error "scan order: net [$net getName] feeds no scan pin" }
    set iterm [lindex $onward 0]
    lappend buffers $iterm
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
  error "scan order: no scan pin within 8 buffers"
}

set chains {}
set heads {}
set tails {}
set head_inversions {}
set link_buffers 0
set link_buffer_names {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set elements {}
  lassign [next_element $net] kind inst head head_cells
  dict set heads $chain $head
  dict set head_inversions $chain [expr {[inversions $head_cells] % 2}]
  while {$kind ne "end"} {
    lappend elements [list $kind $inst]
    set output [$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
    lassign [next_element [$output getNet]] kind inst via buffers
    if {$kind ne "end" && $via ne [$output getNet]} {
      incr link_buffers
      # every buffer from the output to the link's scan pin
      set net [$output getNet]
      while {$net ne $via} {
        set step ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set buffer [$iterm getInst]
          if {![is_link_cell $buffer]} continue
          if {[catch {next_element [[$buffer findITerm Y] getNet]} reached]} continue
          if {[lindex $reached 1] ne $inst} continue
          set step $buffer
        }
        if {$step eq ""} { error "scan order: lost the link to [$inst getName]" }
        lappend link_buffer_names [$step getName]
        set net [[$step findITerm Y] getNet]
      }
    }
  }
  if {[$inst getName] ne "scan_out\[$port\]"} {
    error "scan order: chain $port ends at [$inst getName]"
  }
  # The tail: the buffer that drives the port. Buffers before it may also
  # drive the last flop's other loads, so they stay with that flop. The
  # flow buffers every output port, so a chain that reaches its port on a
  # flop's own net is not expected and stops the step.
  if {![llength $buffers]} {
    error "scan order: chain $port reaches its port without a buffer"
  }
  set tail [lindex $buffers end]
  if {[string match INV* [[[$tail getInst] getMaster] getName]]} {
    error "scan order: chain $port reaches its port through an inverter"
  }
  set tail_net [[[$tail getInst] findITerm Y] getNet]
  if {[llength [$tail_net getITerms]] != 1 || [llength [$tail_net getBTerms]] != 1} {
    error "scan order: [[$tail getInst] getName] drives more than scan_out\[$port\]"
  }
  dict set tails $chain $tail
  foreach iterm [lrange $buffers 0 end-1] {
    lappend link_buffer_names [[$iterm getInst] getName]
  }
  lappend chains $elements
}
# Placement repair put buffers on some links. A link's buffer that also
# drives other loads stays for them; one left driving nothing goes after
# the new stitch.
puts "scan order: buffers on $link_buffers links between flops"

# ------------------------------------------------------------------------------
# Clock tree of each flop
# ------------------------------------------------------------------------------
# The leaf drives the clock pin; the branch is the nearest clock gate above
# it, or the head of the tree that it hangs on.
proc clock_leaf {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [$driver getInst]
}

proc clock_branch {leaf} {
  set inst $leaf
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return [$inst getName] }
    set up [[$input getNet] getFirstOutput]
    if {$up eq "NULL"} { return [[$input getNet] getName] }
    set inst [$up getInst]
  }
  error "scan order: no branch above [$leaf getName]"
}

# Early arrival at the fast corner, the one that decides hold.
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Greedy nearest neighbour from a point, over items with a location each
proc nearest_order {items locations start} {
  set order {}
  set here $start
  set left $items
  while {[llength $left]} {
    set best 0
    set best_cost 1e18
    for {set index 0} {$index < [llength $left]} {incr index} {
      set cost [distance $here [dict get $locations [lindex $left $index]]]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
    }
    set item [lindex $left $best]
    lappend order $item
    set here [dict get $locations $item]
    set left [lreplace $left $best $best]
  }
  return $order
}

# ------------------------------------------------------------------------------
# Links by kind
# ------------------------------------------------------------------------------
proc link_kinds {chains} {
  set counts [dict create "same leaf" 0 "same branch" 0 "other branch" 0 "lockup" 0]
  foreach elements $chains {
    set previous ""
    foreach element $elements {
      lassign $element kind inst
      if {$kind eq "lockup" || $previous eq ""} {
        if {$kind eq "lockup"} { dict incr counts lockup }
        set previous [expr {$kind eq "lockup" ? "" : $inst}]
        continue
      }
      set leaf_a [clock_leaf $previous]
      set leaf_b [clock_leaf $inst]
      if {$leaf_a eq $leaf_b} {
        dict incr counts "same leaf"
      } elseif {[clock_branch $leaf_a] eq [clock_branch $leaf_b]} {
        dict incr counts "same branch"
      } else {
        dict incr counts "other branch"
      }
      set previous $inst
    }
  }
  return $counts
}

set before [link_kinds $chains]

# ------------------------------------------------------------------------------
# New order
# ------------------------------------------------------------------------------
# The flops of all four chains in stitch order, cut into runs where the
# functional clock changes, as the stitch grouped them: at each lockup latch
# and wherever a chain begins in another clock than the last one ended.
# Hook scripts run inside a procedure, so the table is global.
set ::scan_clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend ::scan_clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
proc clock_key {inst} {
  set name [$inst getName]
  if {![dict exists $::scan_clock_of $name]} { return unclocked }
  return [join [lsort -unique [dict get $::scan_clock_of $name]] +]
}

set lengths {}
set runs {}
set run {}
set run_key ""
set lockup_after {}
set position 0
foreach elements $chains {
  set count 0
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "lockup"} {
      dict set lockup_after $position $inst
      continue
    }
    set key [clock_key $inst]
    if {$key ne $run_key && [llength $run]} {
      lappend runs $run
      set run {}
    } elseif {[dict exists $lockup_after $position]} {
      error "scan order: lockup latch inside the $key run at flop $position"
    }
    set run_key $key
    lappend run $inst
    incr count
    incr position
  }
  lappend lengths $count
}
lappend runs $run

set branch_window 3.0

# Centre of a group of flops
proc group_centre {flops} {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# The first run starts at the first chain's scan_in pin
set start_pin [$block findBTerm "scan_in\[$first_chain\]"]
set box [[lindex [$start_pin getBPins] 0] getBBox]
set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

set ordered {}
foreach run $runs {
  # Flops by branch, with each branch's mean arrival
  set branches [dict create]
  foreach inst $run {
    dict lappend branches [clock_branch [clock_leaf $inst]] $inst
  }
  set arrival_of [dict create]
  dict for {branch flops} $branches {
    set sum 0.0
    foreach inst $flops { set sum [expr {$sum + [clock_arrival $inst]}] }
    dict set arrival_of $branch [expr {$sum / [llength $flops]}]
  }

  while {[dict size $branches]} {
    # Nearest of the branches within the window of the latest one left
    set latest [tcl::mathfunc::max {*}[dict values $arrival_of]]
    set branch ""
    set best_cost 1e18
    dict for {name flops} $branches {
      if {[dict get $arrival_of $name] < $latest - $branch_window} continue
      set cost 1e18
      foreach inst $flops { set cost [expr {min($cost, [distance $here [centre $inst]])}] }
      if {$cost < $best_cost} {
        set best_cost $cost
        set branch $name
      }
    }

    set leaves [dict create]
    foreach inst [dict get $branches $branch] {
      dict lappend leaves [[clock_leaf $inst] getName] $inst
    }
    set leaf_locations [dict create]
    dict for {leaf flops} $leaves {
      dict set leaf_locations $leaf [group_centre $flops]
    }
    foreach leaf [nearest_order [dict keys $leaves] $leaf_locations $here] {
      set locations [dict create]
      foreach inst [dict get $leaves $leaf] { dict set locations $inst [centre $inst] }
      foreach inst [nearest_order [dict get $leaves $leaf] $locations $here] {
        lappend ordered $inst
        set here [dict get $locations $inst]
      }
    }
    dict unset branches $branch
    dict unset arrival_of $branch
  }
}
if {[llength $ordered] != $position} {
  error "scan order: [llength $ordered] flops ordered of $position"
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------
# In functional mode each scan_out port shows the last flop of its chain, so
# a register without a reset there leaves the port unknown after reset. Such
# a register (SCAN_END_AVOID, name patterns) changes places with the nearest
# earlier flop of its clock leaf that has a reset.
proc end_avoided {inst} {
  foreach pattern $::env(SCAN_END_AVOID) {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

if {[info exists ::env(SCAN_END_AVOID)] && [llength $::env(SCAN_END_AVOID)]} {
  set end 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first $end
    incr end [lindex $lengths $chain]
    set last [expr {$end - 1}]
    set inst [lindex $ordered $last]
    if {![end_avoided $inst]} continue

    set leaf [clock_leaf $inst]
    set swap -1
    for {set at [expr {$last - 1}]} {$at >= $first} {incr at -1} {
      if {[dict exists $lockup_after [expr {$at + 1}]]} break
      set other [lindex $ordered $at]
      if {[clock_leaf $other] eq $leaf && ![end_avoided $other]} {
        set swap $at
        break
      }
    }
    if {$swap < 0} {
      error "scan order: chain [expr {$first_chain + $chain}] ends on [$inst getName], and no flop of its leaf can take its place"
    }
    set other [lindex $ordered $swap]
    lset ordered $swap $inst
    lset ordered $last $other
    puts "scan order: chain [expr {$first_chain + $chain}] ends on [$other getName], not [$inst getName]"
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

foreach inst $ordered {
  [$inst findITerm SI] disconnect
}
dict for {at lockup} $lockup_after {
  [$lockup findITerm D] disconnect
  [$lockup findITerm CLK] disconnect
}

set new_chains {}
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set link [dict get $heads $chain]
  set elements {}
  set previous ""
  for {set count 0} {$count < [lindex $lengths $chain]} {incr count} {
    set inst [lindex $ordered $position]
    if {[dict exists $lockup_after $position]} {
      # The latch takes the launching flop's clock and stands beside it
      set lockup [dict get $lockup_after $position]
      [$lockup findITerm D] connect $link
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      lassign [$previous getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      set link [output_net $lockup Q]
      lappend elements [list lockup $lockup]
    }
    [$inst findITerm SI] connect $link
    set link [output_net $inst QN]
    lappend elements [list flop $inst]
    set previous $inst
    incr position
  }
  set tail [dict get $tails $chain]
  $tail disconnect
  $tail connect $link
  lappend new_chains $elements
}

# Buffers and nets left driving nothing go, back to the flop that fed only
# the old link.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return 1 }
  }
  return 0
}
set removed_buffers 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![is_link_cell $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [has_loads $output]} continue
    if {[lsearch -exact $link_buffer_names [$inst getName]] < 0} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed_buffers
    set changed 1
  }
}
foreach inst $ordered {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && ![has_loads $net]} {
    [$inst findITerm QN] disconnect
    odb::dbNet_destroy $net
  }
}
puts "scan order: $removed_buffers link buffers left without loads removed"

estimate_parasitics -placement
set after [link_kinds $new_chains]

# Links between two branches: the launch less the capture arrival at the
# fast corner, early at both ends, and the link's length
set between {}
foreach elements $new_chains {
  set previous ""
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "flop" && $previous ne ""} {
      if {[clock_branch [clock_leaf $previous]] ne [clock_branch [clock_leaf $inst]]} {
        lappend between [list [expr {[clock_arrival $previous] - [clock_arrival $inst]}] \
          [expr {double([distance [centre $previous] [centre $inst]]) / $dbu}]]
      }
    }
    set previous [expr {$kind eq "flop" ? $inst : ""}]
  }
}
set launched_earlier 0
foreach link $between {
  if {[lindex $link 0] < 0} { incr launched_earlier }
}
set lengths_um [lsort -real [lmap link $between { lindex $link 1 }]]
set skews [lsort -real [lmap link $between { lindex $link 0 }]]

set lines {}
lappend lines "flop to flop links by where their clock paths part"
lappend lines [format "%-14s %8s %8s" link before after]
foreach kind {"same leaf" "same branch" "other branch"} {
  lappend lines [format "%-14s %8d %8d" $kind [dict get $before $kind] [dict get $after $kind]]
}
lappend lines "chain lengths: [join $lengths { }] flops, [dict size $lockup_after] lockup latches"
if {[llength $between]} {
  lappend lines [format "links between branches: %d, %d launched earlier than captured (fast corner,\
    worst %.1f ps), length median %.1f um, longest %.1f um" [llength $between] $launched_earlier \
    [lindex $skews 0] [lindex $lengths_um [expr {[llength $lengths_um] / 2}]] [lindex $lengths_um end]]
}
set file [open $::env(REPORTS_DIR)/4_scan_order.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# Each chain's order from scan_in, with each element's polarity against the
# bit at scan_in: every QN inverts and a lockup latch does not.
set file [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
puts $file "# chain, position, element, kind, polarity at its input against scan_in"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set polarity [dict get $head_inversions $chain]
  set index 0
  foreach element [lindex $new_chains $chain] {
    lassign $element kind inst
    puts $file "[expr {$first_chain + $chain}] $index [$inst getName] $kind [expr {$polarity ? "inverted" : "true"}]"
    if {$kind eq "flop"} { set polarity [expr {!$polarity}] }
    incr index
  }
}
close $file
