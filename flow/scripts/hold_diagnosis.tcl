# ==============================================================================
# hold_diagnosis.tcl : clock arrivals and hold slack of the links that carry
# hold buffers, one corner and one mode a session
# ==============================================================================
# Explains the hold buffers of a routed level (DIAG_LEVEL); the sign-off
# command's timing stays the judge of every slack. For each scan input (SI) and for each other
# pin that a hold buffer drives, one line gives the launch and capture clock
# arrivals, the clock-tree leaf and gated branch of both ends, the data
# delay, the delay of the hold buffers on the path and the slack.
#
# DIAG_PARASITICS names a SPEF of the corner (the layout as built), or is
# "extract" (the layout's wires extracted here), or "unbuffered": the hold
# buffers are then taken out and every wire is estimated from placement, as
# the flow's repair saw the links. "placement" and "global_route" estimate
# the wires of a database of the flow as its repair after the tree and its
# repair after global routing saw them.

set corner   $::env(DIAG_CORNER)
set mode     $::env(DIAG_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# DIAG_CORNER "slow+fast" loads both corners in one session, as the flow's
# repair does; the slack is then the worse of the two.
proc read_corner_libraries {corner args} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$args $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  if {$::env(DIAG_LEVEL) eq "rtsa_top"} {
    read_liberty {*}$args $lib_dir/fakeram7_256x256.lib
    read_liberty {*}$args $::env(PARTITION_VIEWS)/rtsa_channel_$corner.lib
  } else {
    read_liberty {*}$args $lib_dir/fakeram_256x64.lib
    read_liberty {*}$args $lib_dir/fakeram7_256x32.lib
  }
}
if {$corner eq "slow+fast"} {
  define_corners slow fast
  read_corner_libraries SS -corner slow
  read_corner_libraries FF -corner fast
} else {
  read_corner_libraries $corner
}
read_db $::env(TOP_DB)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Pins to report, found before any buffer is taken out
# ------------------------------------------------------------------------------
proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# The pins that a chain of hold buffers ends at
proc chain_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      lappend ends {*}[chain_ends [[$inst findITerm Y] getNet]]
    } else {
      lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  return $ends
}

set ends {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set ends "[$inst getName]/SI" 1
  }
  if {[is_hold_buffer $inst]} {
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} continue
    foreach end [chain_ends [[$inst findITerm Y] getNet]] {
      dict set ends $end 1
    }
  }
}
set ends [dict keys $ends]

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# A layout whose flow estimated wires from the extraction rules names that
# step's file in DIAG_ESTIMATES_TCL.
proc estimate_wires {} {
  if {[info exists ::env(DIAG_ESTIMATES_TCL)]} {
    source $::env(DIAG_ESTIMATES_TCL)
  } else {
    set_wire_rc -clock -layer M5
  }
}

set ::clock_tree_built 1
if {$::env(DIAG_PARASITICS) eq "unbuffered"} {
  set names [lmap inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    $inst getName
  }]
  if {![llength $names]} {
    error "no hold buffers to take out"
  }
  remove_buffers {*}$names
  read_sdc $::env(DIAG_SDC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$::env(DIAG_PARASITICS) eq "placement"} {
  read_sdc $::env(DIAG_SDC)
  estimate_wires
  estimate_parasitics -placement
} elseif {$::env(DIAG_PARASITICS) eq "global_route"} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30
  read_sdc $::env(DIAG_SDC)
  estimate_wires
  estimate_parasitics -global_routing
} elseif {$::env(DIAG_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  read_sdc $::env(DIAG_SDC)
} else {
  read_spef $::env(DIAG_PARASITICS)
  read_sdc $::env(DIAG_SDC)
}

# ------------------------------------------------------------------------------
# Clock tree of each register
# ------------------------------------------------------------------------------
# The leaf is the cell that drives the clock pin; the branch is the nearest
# clock gate above it, or the root buffer of the register tree.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list - -]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list port -]
  }
  set leaf [[$driver getInst] getName]
  set inst [$driver getInst]
  for {set depth 0} {$depth < 40} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list $leaf [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [list $leaf [$inst getName]]
    }
    set up [[$input getNet] getFirstOutput]
    if {$up eq "NULL"} {
      return [list $leaf [[$input getNet] getName]]
    }
    set inst [$up getInst]
    if {[string match clk_core_top* [$inst getName]]} {
      return [list $leaf [$inst getName]]
    }
  }
  return [list $leaf ?]
}

# Midway between the early and the late arrival: the tree's own delay,
# without the derates, which the check itself takes off again on the part
# that launch and capture share.
proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    return NaN
  }
  return [expr {($early + $late) / 2.0}]
}

# ------------------------------------------------------------------------------
# One line for each pin
# ------------------------------------------------------------------------------
set out [open $::env(DIAG_OUT) w]
puts $out [join {end start slack data_arrival launch_clock capture_clock data_delay \
  hold_buffers hold_delay launch_leaf launch_branch capture_leaf capture_branch} "\t"]
set missing 0
foreach end $ends {
  set pins [get_pins -quiet $end]
  if {![llength $pins]} {
    set pins [get_ports -quiet $end]
  }
  if {![llength $pins]} {
    incr missing
    continue
  }
  set path_ends [find_timing_paths -path_delay min -to $pins -group_path_count 1]
  if {![llength $path_ends]} {
    puts $out [join [list $end - NaN NaN NaN NaN NaN 0 0 - - - -] "\t"]
    continue
  }
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]
  set start_pin [get_property $path_end startpoint]
  set start [get_full_name $start_pin]
  set points [get_property $path_end points]
  set data_arrival [get_property [lindex $points end] arrival]

  # Hold buffers on the data path and the delay from the first one's input
  # to the last one's output
  set count 0
  set first ""
  set last ""
  foreach point $points {
    set pin [get_property $point pin]
    set inst_name [get_full_name [get_property $pin instance]]
    if {![string match hold* $inst_name]} continue
    if {[get_property $pin direction] eq "input"} {
      if {$first eq ""} { set first [get_property $point arrival] }
      incr count
    } else {
      set last [get_property $point arrival]
    }
  }
  set hold_delay [expr {$count ? $last - $first : 0.0}]

  # Clock arrivals: the launch at its earliest, the capture at its latest
  set launch NaN
  set launch_early NaN
  set launch_tree [list - -]
  if {[catch {get_property $start_pin instance} start_inst]} { set start_inst "" }
  if {$start_inst ne ""} {
    set start_clock [get_pins -quiet [get_full_name $start_inst]/CLK]
    if {[llength $start_clock]} {
      set launch [pin_arrival $start_clock]
      set launch_early [get_property $start_clock arrival_min_rise]
      set launch_tree [clock_branch [[sta::sta_to_db_inst $start_inst] findITerm CLK]]
    }
  }
  set capture NaN
  set capture_tree [list - -]
  if {[string first / $end] > 0} {
    set end_inst [lindex [split $end /] 0]
    set capture_clock [get_pins -quiet $end_inst/CLK]
    if {![llength $capture_clock]} {
      set capture_clock [get_pins -quiet $end_inst/clk]
    }
    if {[llength $capture_clock]} {
      set capture [pin_arrival $capture_clock]
      set db_inst [$block findInst $end_inst]
      set capture_tree [clock_branch [$db_inst findITerm [get_name $capture_clock]]]
    }
  }
  # From the launching clock pin's early arrival, as the check counts it
  if {[catch {expr {$data_arrival - $launch_early}} data_delay]} {
    set data_delay NaN
  }
  puts $out [join [list $end $start $slack $data_arrival $launch $capture $data_delay \
    $count $hold_delay {*}$launch_tree {*}$capture_tree] "\t"]
}
close $out
if {$missing} {
  error "$missing pins not found in the timing graph"
}
puts "hold diagnosis: [llength $ends] pins, $corner, $mode, $::env(DIAG_PARASITICS)"
