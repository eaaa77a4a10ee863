# ==============================================================================
# post_cts.tcl : SRAM clocks, port budgets and repair
# ==============================================================================

set block [ord::get_db_block]

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own, hung on the clk_core tree net
# whose arrival puts the pin about 50 ps ahead of the registers at the slow
# corner. The early edge gives the SRAM inputs hold margin and the read data
# more time. Gated branches are left out, since their enables stop the clock.
# The nearest net whose arrival lies within SRAM_PICK_WINDOW of the target
# is taken (15 ps unless the settings say).
set sram_lead   50.0
set sram_buffer BUFx12f_ASAP7_75t_SL
set pick_window [expr {[info exists ::env(SRAM_PICK_WINDOW)] ? $::env(SRAM_PICK_WINDOW) : 15.0}]

set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock==1"] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$register_mean - $sram_lead}]

# Tree nets of clk_core ahead of any clock gate, with the arrival at their
# driver's output.
set tree_nets {}
set front [list [[$block findBTerm clk_core] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lassign [$inst getLocation] x y
      lappend tree_nets [list $output $arrival $x $y]
      lappend next $output
    }
  }
  set front $next
}

# The tree net nearest a point whose arrival, plus the buffer's own delay,
# hits the target; else the closest fit anywhere.
proc pick_tree_net {tree_nets target delay x y window} {
  set best ""
  set best_cost 1e18
  foreach candidate $tree_nets {
    lassign $candidate net arrival net_x net_y
    set miss [expr {abs($arrival + $delay - $target)}]
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set cost [expr {$miss <= $window ? $distance : 1e12 + $miss}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# A first pick assumes 40 ps from the tree net's driver to the SRAM pin.
# Each later pick uses the delay measured on the one before.
set master [[ord::get_db] findMaster $sram_buffer]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set pin_box   [$clock_pin getBBox]
  set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set index     [llength $srams]

  set buffer   [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend srams [list $inst $buffer $pin_x $pin_y]
}
detailed_placement

set picked {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach sram $srams {
    lassign $sram inst buffer pin_x pin_y
    if {$pass == 0} {
      set delay 40.0
    } else {
      set delay [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] \
                       - [dict get $picked $inst]}]
      [$buffer findITerm A] disconnect
    }
    lassign [pick_tree_net $tree_nets $target $delay $pin_x $pin_y $pick_window] net arrival
    dict set picked $inst $arrival
    [$buffer findITerm A] connect $net
  }
  estimate_parasitics -placement
}

# The tree nets lie about 30 ps apart in arrival, so a pin can still come
# well ahead of its target. Where SRAM_CLOCK_BUFFERS lists weaker buffers,
# such a pin's buffer steps down the list until the pin comes within 5 ps
# of the target.
if {[info exists ::env(SRAM_CLOCK_BUFFERS)]} {
  foreach sram $srams {
    lassign $sram inst buffer
    foreach name $::env(SRAM_CLOCK_BUFFERS) {
      if {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] >= $target - 5.0} break
      $buffer swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics -placement
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

foreach sram $srams {
  lassign $sram inst buffer
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "sram clock: %s/clk from %s at %.1f ps by %s, registers at %.1f ps (slow)" \
    [$inst getName] [[[$buffer findITerm A] getNet] getName] \
    [get_property [get_pins [$inst getName]/clk] arrival_max_rise] [[$buffer getMaster] getName] $register_mean]
}
global_connect

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The port delays count from the mean arrival at the registers, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement


# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing_helper
detailed_placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Each input port drives one buffer, kept out of later repair. Repair took
# the buffer off rst_smp_n, whose paths carry only a maximum delay.
set port_buffer BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net   [$bterm getNet]
  set loads [$net getITerms]
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    set_dont_touch [get_cells [[$first getInst] getName]]
    continue
  }
  # Bus brackets stay out of the new names, which SPEF readers take for bits.
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -buffer_name port_buffer_$name -net_name port_net_$name]
  set_dont_touch $buffer
  puts "port buffer: [$bterm getName]"
}
detailed_placement

