# ==============================================================================
# eco.tcl : functional ECO on a routed database
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set out_dir  $::env(ECO_RESULTS)

# ------------------------------------------------------------------------------
# Libraries and the routed database
# ------------------------------------------------------------------------------
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach kind {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_2\[12\]*.lib*]
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  }
  foreach lib $::env(ECO_MACRO_LIBS_$tag) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# A partition's outputs drive the top's wires, which its own constraints do
# not see, so their slew is held to the limit less the flow's margin.
if {[info exists ::env(ECO_OUTPUT_SLEW)]} {
  set_max_transition $::env(ECO_OUTPUT_SLEW) [all_outputs]
}
read_spef -corner slow $::env(ECO_SPEF_SS)
read_spef -corner fast $::env(ECO_SPEF_FF)

puts "eco: start"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# What stands before the edits
# ------------------------------------------------------------------------------
# Each signal net's pins and each cell's place and master are kept, so that
# the nets to route again can be found once the edits and repairs are done.
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc cell_key {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc take_snapshot {} {
  global block nets_before cells_before
  set nets_before  [dict create]
  set cells_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_key $net]
  }
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_key $inst]
  }
}

take_snapshot
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
# The patch names cells and pins of the routed database and new cells and
# nets of its own. Existing nets are looked up by a pin before any edit.
set eco_cells {}
array set eco_nets {}

proc eco_net {label how args} {
  global eco_nets block
  switch -- $how {
    -pin {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no cell $name" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on $name/$pin" }
      set eco_nets($label) [$iterm getNet]
    }
    -port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $args 0]" }
      set eco_nets($label) [$bterm getNet]
    }
    -new {
      set eco_nets($label) [odb::dbNet_create $block $label]
    }
  }
}

proc eco_cell {name master} {
  global eco_cells block db
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} { error "eco: no cell $master" }
  odb::dbInst_create $block $cell_master $name
  lappend eco_cells $name
}

proc eco_join {name pin label} {
  global eco_nets block
  [[$block findInst $name] findITerm $pin] connect $eco_nets($label)
}

proc eco_cut {name pin} {
  global block
  [[$block findInst $name] findITerm $pin] disconnect
}

proc eco_move {name pin label} {
  eco_cut $name $pin
  eco_join $name $pin $label
}

# A new register takes the clock leaf, scan enable and place of a register
# that feeds it, and joins that register's chain right after it.
set new_registers {}

proc eco_clock {name fellow} {
  global block new_registers
  set flop  [$block findInst $name]
  set other [$block findInst $fellow]
  [$flop findITerm CLK] connect [[$other findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$other findITerm SE] getNet]
  lassign [$other getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED

  # the chain link that leaves the fellow: the next SI or lockup D on its
  # scan output, looked through the buffers after it
  set link ""
  set front [list [[$other findITerm QN] getNet]]
  while {$link eq "" && [llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || [string match DLL* $master]} {
        set link $iterm
        break
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$link eq ""} { error "eco: the scan chain of $fellow has no link after it" }
  set chain_net [$link getNet]
  $link disconnect
  [$flop findITerm SI] connect $chain_net
  $link connect [[$flop findITerm QN] getNet]
  lappend new_registers $name
  puts "eco: $name clocked and scanned after $fellow, ahead of [[$link getInst] getName]"
}

source $::env(ECO_PATCH)

# ------------------------------------------------------------------------------
# Dead cells
# ------------------------------------------------------------------------------
# Gates left without loads are removed, over and over, since each removal
# can leave its own drivers without loads.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} { return 0 }
  set name [$master getName]
  return [expr {![string match SDF* $name] && ![string match DFF* $name]
                && ![string match ICG* $name] && ![string match DLL* $name]}]
}

set removed 0
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    set loaded 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {$loaded || $outputs == 0} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend inputs $net }
    }
    odb::dbInst_destroy $inst
    incr removed
    set sweep 1
    foreach net $inputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $eco_cells] cells made, $removed cells without loads removed"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells that it shares
# nets with. Only new cells move when the rows are legalized.
proc neighbours_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set kept_cells {}
foreach name $eco_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lappend kept_cells $name
  if {[$inst isPlaced]} continue
  set centre [neighbours_centre $inst]
  if {$centre eq {}} { error "eco: new cell [$inst getName] shares no net with a placed cell" }
  $inst setLocation {*}$centre
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  global block cells_before
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

puts "eco: [llength $kept_cells] new cells placed"
legalize_new
global_connect

# ------------------------------------------------------------------------------
# Timing repair and routing
# ------------------------------------------------------------------------------
# The routed nets keep their extracted parasitics, and the new nets count
# their pins only. Repair meets slew and capacitance with the flow's margins,
# setup with the flow's margin and hold with 5 ps, less than the flow's, so
# that it does not reach into paths that the edits left alone.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

proc repair {} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  legalize_new
  global_connect
}

# A net is routed again when its pins changed or one of its cells moved or
# changed size since the snapshot. Every other net keeps its wires.
proc route_changed {round} {
  global block nets_before cells_before out_dir
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_key $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getName]
        if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [cell_key $inst]} {
          set changed 1
          break
        }
      }
    }
    # a repair can also drop the wires of a net that it changed in place
    if {!$changed && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set changed 1
    }
    if {!$changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  puts "eco: round $round, $rerouted nets to route again"
  if {$rerouted == 0} {
    return 0
  }

  global_route -end_incremental
  detailed_route -output_drc $out_dir/eco_route_drc_$round.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  return $rerouted
}

# Parasitics of the routed layout, read back so that the timer uses them.
proc extract {round} {
  global out_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/eco_round_$round.spef
  read_spef -corner slow $out_dir/eco_round_$round.spef
  read_spef -corner fast $out_dir/eco_round_$round.spef
  puts "eco: round $round routed and extracted"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

puts "eco: after the edits"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair
route_changed 1
extract 1

# Further rounds repair what the extracted wires show, each from a new
# snapshot, until a repair changes nothing. They always run, since the
# router also moves wires that the edits did not touch, and a moved net can
# pass its slew limit.
for {set round 2} {$round <= 4} {incr round} {
  take_snapshot
  global_route -start_incremental
  repair
  if {[route_changed $round] == 0} {
    global_route -end_incremental
    break
  }
  extract $round
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
write_db $out_dir/6_1_fill.odb
write_sdc $out_dir/6_1_fill.sdc
puts "eco: done"
