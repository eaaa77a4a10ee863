# ==============================================================================
# top_post_cts.tcl : SRAM clocks, port budgets and repair
# ==============================================================================

set block [ord::get_db_block]

if {![info exists ::estimates_from_rules]} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------
# Each grid bank's clock pin gets a buffer of its own, hung on the register
# tree net whose arrival puts the pin about 50 ps ahead of the registers at
# the slow corner. The early edge gives the bank inputs hold margin. The
# read-modify-write starts and ends at the same pin, so it loses nothing.
set sram_lead   50.0
set sram_buffer BUFx12f_ASAP7_75t_SL
set pick_window 15.0

set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock==1"] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$register_mean - $sram_lead}]

# Buffer outputs of the register tree, ahead of any clock gate
set tree_nets {}
set front {}
foreach net [$block getNets] {
  if {[$net getName] eq "clk_core_top" || [string match clk_core_head_* [$net getName]]} {
    lappend front $net
  }
}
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

# The nearest tree net whose arrival, plus the way to the pin, hits the
# target; else the closest fit anywhere.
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

set master [[ord::get_db] findMaster $sram_buffer]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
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
  $buffer setLocation $pin_x [expr {$pin_y + 540}]
  $buffer setPlacementStatus PLACED
  lappend srams [list $inst $buffer $pin_x $pin_y]
}
detailed_placement

# The first pick assumes 35 ps from the tree net to the pin, and each later
# one the delay measured on the pick before.
set picked {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach sram $srams {
    lassign $sram inst buffer pin_x pin_y
    if {$pass == 0} {
      set delay 35.0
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

foreach sram $srams {
  lassign $sram inst buffer
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "sram clock: %s/clk from %s at %.1f ps, registers at %.1f ps (slow)" \
    [$inst getName] [[[$buffer findITerm A] getNet] getName] \
    [get_property [get_pins [$inst getName]/clk] arrival_max_rise] $register_mean]
}
global_connect

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The port delays count from the mean arrival at the registers, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
estimate_parasitics -placement

source [file join [file dirname [info script]] top_clock_report.tcl]
report_top_clocks $::env(REPORTS_DIR)/4_top_clocks_before_repair.rpt
report_hold_classes $::env(REPORTS_DIR)/4_top_hold_before_repair.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_top_clocks $::env(REPORTS_DIR)/4_top_clocks.rpt
