# ==============================================================================
# top_clock_balance.tcl : sink groups moved along the delay line
# ==============================================================================

# Each group's latest register is brought to GROUP_AIM at the slow corner,
# by taking the group's clock from another stage of the delay line.
set block [ord::get_db_block]
estimate_parasitics -placement

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Registers behind a net, through buffers, inverters and clock gates
proc registers_behind {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set front $next
  }
  return $found
}

set aim $::env(GROUP_AIM)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtsa_channel"} continue
  puts [format "clock balance: %s/clk_core at %.1f ps on this stage's estimate" [$inst getName] \
    [pin_arrival [$inst getName]/clk_core]]
}

# Taps: the root and each stage's output
set taps [list [[[$block findInst u_rst_clk.u_mux_core.u_mux] findITerm Y] getNet]]
for {set stage 0} {[$block findNet clk_core_delay$stage] ne "NULL"} {incr stage} {
  lappend taps [$block findNet clk_core_delay$stage]
}
proc tap_arrival {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  return [pin_arrival $driver]
}

set heads [lsort [lmap net [$block getNets] {
  if {![string match clk_core_head_* [$net getName]]} continue
  $net getName
}]]

for {set pass 0} {$pass < 3} {incr pass} {
  set tap_times [lmap net $taps { tap_arrival $net }]
  foreach name $heads {
    set head [$block findNet $name]
    set buffer [$block findInst ${name}_buffer]
    set input [[$buffer findITerm A] getNet]
    set latest [tcl::mathfunc::max {*}[lmap pin [registers_behind $head] { pin_arrival $pin }]]
    set wanted [expr {[tap_arrival $input] + $aim - $latest}]
    set best $input
    set best_miss 1e18
    foreach net $taps time $tap_times {
      set miss [expr {abs($time - $wanted)}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best $net
      }
    }
    if {$best ne $input} {
      $buffer setDoNotTouch 0
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
      $buffer setDoNotTouch 1
    }
    puts [format "clock balance: pass %d %-28s latest %6.1f ps, aim %6.1f ps, from %s to %s" \
      $pass $name $latest $aim [$input getName] [$best getName]]
  }
  estimate_parasitics -placement
}

# Each group then tries the stages on either side and the head sizes, one
# group at a time, since a move changes the load on both stages. A smaller
# head moves the group by less than a stage.
proc group_latest {name} {
  set head [[ord::get_db_block] findNet $name]
  return [tcl::mathfunc::max {*}[lmap pin [registers_behind $head] { pin_arrival $pin }]]
}
proc set_head {buffer net master} {
  $buffer setDoNotTouch 0
  if {[[$buffer findITerm A] getNet] ne $net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  }
  if {[$buffer getMaster] ne $master} { $buffer swapMaster $master }
  $buffer setDoNotTouch 1
  estimate_parasitics -placement
}
set head_sizes [lmap name {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} {
  [ord::get_db] findMaster $name
}]
foreach name $heads {
  set buffer [$block findInst ${name}_buffer]
  set start [[$buffer findITerm A] getNet]
  set place [lsearch $taps $start]
  set best [list $start [$buffer getMaster]]
  set best_miss [expr {abs([group_latest $name] - $aim)}]
  foreach step {-1 0 1} {
    if {$place + $step < 0 || $place + $step >= [llength $taps]} continue
    set net [lindex $taps [expr {$place + $step}]]
    foreach master $head_sizes {
      set_head $buffer $net $master
      set miss [expr {abs([group_latest $name] - $aim)}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best [list $net $master]
      }
    }
  }
  set_head $buffer {*}$best
  puts [format "clock balance: trim %-28s %6.1f ps from the aim, from %s by %s" $name $best_miss \
    [[lindex $best 0] getName] [[lindex $best 1] getName]]
}

foreach name $heads {
  set registers [registers_behind [$block findNet $name]]
  set times [lmap pin $registers { pin_arrival $pin }]
  puts [format "clock balance: %-28s %5d registers %6.1f to %6.1f ps, from %s" $name [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [[[[$block findInst ${name}_buffer] findITerm A] getNet] getName]]
}

# Stages after the last one taken drive nothing, so they go.
set used 0
foreach inst [$block getInsts] {
  if {![string match clk_core_head_*_buffer [$inst getName]] && [$inst getName] ne "u_rst_clk.u_gate_fab.u_icg"} continue
  set input [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  if {[regexp {^clk_core_delay(\d+)$} [$input getName] -> stage]} { set used [expr {max($used, $stage)}] }
}
set removed {}
for {set stage [expr {$used + 1}]} {[$block findInst clk_core_delay${stage}_buffer] ne "NULL"} {incr stage} {
  set buffer [$block findInst clk_core_delay${stage}_buffer]
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  lappend removed clk_core_delay$stage
}
foreach name $removed {
  odb::dbNet_destroy [$block findNet $name]
}
puts "clock balance: line ends at stage $used, [llength $removed] stages removed"
estimate_parasitics -placement
