# ==============================================================================
# check_clock_tree.tcl : clock insertion and skew per level and flat
# ==============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# Limits by clock, in ps: insertion, then skew (none where only insertion is
# limited).
set limits {
  clk_core {600 100}
  clk_fab  {420 {}}
  clk_smp* {350 80}
}
set judged [expr {$corner eq "SS"}]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# The late arrival of the rising edge at each edge-triggered register. SRAM
# clock pins are driven early on purpose and are listed apart. Clock gates
# and lockup latches are no sinks.
proc arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} continue
    dict set found [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $found
}

proc spread {times} {
  if {![llength $times]} { return {- - -} }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low $high [expr {$high - $low}]]
}

proc pin_clocks {pin} {
  return [lmap clock [get_property $pin clocks] { get_name $clock }]
}

proc scope_of {pin copies} {
  foreach copy $copies {
    if {[string match "$copy/*" $pin]} { return $copy }
  }
  return ""
}

set failures 0
proc verdict {passed name figure} {
  global judged failures
  set word [expr {!$judged ? "INFO" : $passed ? "PASS" : "FAIL"}]
  if {$judged && !$passed} { incr failures }
  puts [format "%-4s  %-30s %s" $word $name $figure]
}

# ------------------------------------------------------------------------------
# Per clock
# ------------------------------------------------------------------------------
puts "figures:"
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
  set limit {}
  foreach {pattern values} $limits {
    if {[string match $pattern $clock]} { set limit $values; break }
  }
  set sinks [arrivals $clock]
  if {![dict size $sinks]} { continue }

  set by_scope {}
  dict for {pin time} $sinks {
    dict lappend by_scope [scope_of $pin $copies] $time
  }
  lassign [spread [dict values $sinks]] low high skew
  puts ""
  puts [format "%-12s %6s %9s %9s %9s" "$clock $corner" sinks "min ps" "max ps" "skew ps"]
  puts [format "%-12s %6d %9.1f %9.1f %9.1f" [expr {$flat ? "flat" : $module}] [dict size $sinks] $low $high $skew]
  foreach scope [lsort [dict keys $by_scope]] {
    if {!$flat} break
    lassign [spread [dict get $by_scope $scope]] scope_low scope_high scope_skew
    puts [format "%-12s %6d %9.1f %9.1f %9.1f" [expr {$scope eq "" ? "rtsa_top" : $scope}] \
      [llength [dict get $by_scope $scope]] $scope_low $scope_high $scope_skew]
  }

  # Trunk and partition split: the arrival at the first cells inside each
  # copy on its clock pin, and the insertion inside the copy after it.
  foreach copy $copies {
    if {![dict exists $by_scope $copy]} continue
    foreach port {clk_core clk_smp} {
      set entries [get_pins -quiet -of_objects [get_nets -quiet $copy/$port]]
      set entry_times {}
      foreach pin $entries {
        if {[get_property $pin direction] ne "input" || $clock ni [pin_clocks $pin]} continue
        lappend entry_times [get_property $pin arrival_max_rise]
      }
      if {![llength $entry_times]} continue
      set trunk [tcl::mathfunc::max {*}$entry_times]
      lassign [spread [dict get $by_scope $copy]] copy_low copy_high copy_skew
      if {$copy_high eq "-"} continue
      puts [format "  %-10s %-9s trunk %7.1f ps, inside %7.1f to %7.1f ps" $copy $port $trunk \
        [expr {$copy_low - $trunk}] [expr {$copy_high - $trunk}]]
    }
  }

  set macro_times {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin] && $clock in [pin_clocks $pin]} {
        lappend macro_times [get_property $pin arrival_max_rise]
      }
    }
  }
  if {[llength $macro_times]} {
    lassign [spread $macro_times] macro_low macro_high
    puts [format "  SRAM clock pins %d, %.1f to %.1f ps" [llength $macro_times] $macro_low $macro_high]
  }

  if {![llength $limit]} continue
  lassign $limit insertion_limit skew_limit
  verdict [expr {$high <= $insertion_limit}] "$clock insertion $corner" \
    [format "%.1f ps, limit %g" $high $insertion_limit]
  if {$skew_limit ne ""} {
    verdict [expr {$skew <= $skew_limit}] "$clock skew $corner" [format "%.1f ps, limit %g" $skew $skew_limit]
  }
}

exit [expr {$failures ? 1 : 0}]
