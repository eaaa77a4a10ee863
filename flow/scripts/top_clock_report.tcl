# ==============================================================================
# top_clock_report.tcl : clock arrivals of the top by corner
# ==============================================================================

# Latency of a rising edge at a pin, midway between early and late, per
# corner, from the timer's own arrival report.
proc clock_pin_latency {pin clock} {
  set head "([get_name $clock] ^) r "
  set found {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0} continue
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found $corner [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc latency_summary {pins clock} {
  set times {}
  foreach pin $pins {
    dict for {corner time} [clock_pin_latency $pin $clock] {
      dict lappend times $corner $time
    }
  }
  set lines {}
  dict for {corner values} $times {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "  %-6s %5d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" \
      $corner [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  return $lines
}

proc report_top_clocks {file_name} {
  set lines {}

  # Registers of each clock, clock gates and dividers left out
  foreach clock [all_clocks] {
    if {[get_name $clock] eq "axis_aclk"} continue
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      if {[string match fakeram* $cell] || $cell eq "rtsa_channel"} continue
      if {[string match ICG* $cell]} continue
      lappend pins $pin
    }
    if {![llength $pins]} continue
    lappend lines "[get_name $clock] registers"
    lappend lines {*}[latency_summary $pins $clock]
  }

  # Grid bank and partition clock pins of clk_core
  set core [get_clocks clk_core]
  lappend lines "clk_core grid bank clock pins"
  lappend lines {*}[latency_summary [get_pins u_grid_bank*/clk] $core]
  foreach index {0 1 2 3} {
    lappend lines "clk_core at u_chan$index/clk_core"
    lappend lines {*}[latency_summary [get_pins u_chan$index/clk_core] $core]
  }

  # Sample clocks at the partition pins
  foreach index {0 1 2 3} {
    lappend lines "clk_smp$index at u_chan$index/clk_smp"
    lappend lines {*}[latency_summary [get_pins u_chan$index/clk_smp] [get_clocks clk_smp$index]]
  }

  set file [open $file_name w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

# Hold misses by kind of path: into a grid bank, across a partition edge,
# between clocks, or between top registers.
proc report_hold_classes {file_name} {
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set counts {}
  foreach path $paths {
    set end   [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set from  [get_name [get_property $path startpoint_clock]]
    set to    [get_name [get_property $path endpoint_clock]]
    if {[string match u_grid_bank* $end]} {
      set kind "into grid bank"
    } elseif {[string match u_chan* $end]} {
      set kind "into partition"
    } elseif {[string match u_chan* $start]} {
      set kind "from partition"
    } elseif {$from ne $to} {
      set kind "$from to $to"
    } else {
      set kind "top registers"
    }
    dict lappend counts $kind [get_property $path slack]
  }
  set lines {}
  dict for {kind slacks} $counts {
    lappend lines [format "%-24s %6d ends  worst %8.1f ps" $kind [llength $slacks] \
      [tcl::mathfunc::min {*}$slacks]]
  }
  set file [open $file_name w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

# Hold buffers against the top's standard-cell area, split by what each
# chain of them ends at: a grid bank pin, a partition pin, a scan input or
# another register or port.
proc report_hold_buffers {file_name} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {![string match hold* [$inst getName]]} continue

    set kind "register or port"
    set front [[$inst findITerm Y] getNet]
    set seen {}
    while {$front ne "" && [dict size $seen] < 100} {
      set net $front
      set front ""
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[string match hold* [$sink getName]]} {
          set front [[$sink findITerm Y] getNet]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set sink_master [[$sink getMaster] getName]
      if {[string match fakeram* $sink_master]} {
        set kind "grid bank pin"
      } elseif {$sink_master eq "rtsa_channel"} {
        set kind "partition pin"
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set kind "scan input"
      }
    }
    dict lappend counts $kind $area
  }
  set lines {}
  set total 0.0
  dict for {kind areas} $counts {
    set sum [tcl::mathop::+ {*}$areas]
    set total [expr {$total + $sum}]
    lappend lines [format "%-18s %6d buffers %8.1f um2" $kind [llength $areas] $sum]
  }
  lappend lines [format "%-18s %6s         %8.1f um2, %.1f%% of %.1f um2" all "" $total \
    [expr {100.0 * $total / $cell_area}] $cell_area]
  set file [open $file_name w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}
