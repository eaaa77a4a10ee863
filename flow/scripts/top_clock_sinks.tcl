# ==============================================================================
# top_clock_sinks.tcl : clk_core arrivals of the top's sinks by group
# ==============================================================================
# One corner a session. SINKS_WIRES names the parasitics: placement (the
# estimate after the tree), global_route, or extract (the routed database).

set corner   $::env(SINKS_CORNER)
set wires    $::env(SINKS_WIRES)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $::env(CHANNEL_VIEWS)/rtsa_channel_$corner.lib
read_db $::env(TOP_DB)

set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Estimates follow the extraction rules, as in the 1.5 flow, with the
# step's own file of wire estimates.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
if {$::env(SINKS_RULES)} {
  set ::env(PLATFORM_DIR) $platform
  source [file join [file dirname [info script]] .. .. tools top_estimates_1_5.tcl]
}
switch $wires {
  placement    { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  extract      { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }
  default      { error "unknown SINKS_WIRES $wires" }
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# A register's group is its unit, or the clock gate that it sits behind.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc clock_gate_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} { return "" }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match ICG* $cell]} { return [get_full_name [get_cells -of_objects $driver]] }
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $input] != 1} { return "" }
    set net [get_nets -of_objects $input]
  }
  return ""
}

set rows {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {$ref eq "rtsa_channel"} continue
  set name [get_full_name $cell]
  set unit [lindex [split $name .] 0]
  set gate [clock_gate_of $pin]
  set group [expr {$gate eq "" ? $unit : "$unit gated"}]
  if {[string match fakeram* $ref]} { set group "SRAM clock pins" }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lappend rows [list [get_property $pin arrival_max_rise] $group $name \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}] $gate]
}

proc summary {label times} {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "  %-26s %5d  %7.1f %7.1f %7.1f %7.1f" $label [llength $times] $low $mean $high \
    [expr {$high - $low}]]
}

puts "clock sinks: clk_core at $corner on $wires parasitics"
puts [format "  %-26s %5s  %7s %7s %7s %7s" group sinks min mean max spread]
set by_group {}
set registers {}
foreach row $rows {
  lassign $row time group
  dict lappend by_group $group $time
  if {$group ne "SRAM clock pins"} { lappend registers $time }
}
foreach group [lsort [dict keys $by_group]] {
  puts [summary $group [dict get $by_group $group]]
}
puts [summary "top registers" $registers]

# Partition clock pins and the partitions' registers behind them
set inside_low  $::env(PARTITION_INSIDE_LOW)
set inside_high $::env(PARTITION_INSIDE_HIGH)
set flat_times $registers
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rtsa_channel"] -filter "name == clk_core"] {
  set arrival [get_property $pin arrival_max_rise]
  puts [format "  %-26s        %7.1f, registers %7.1f to %7.1f" [get_full_name $pin] $arrival \
    [expr {$arrival + $inside_low}] [expr {$arrival + $inside_high}]]
  lappend flat_times [expr {$arrival + $inside_low}] [expr {$arrival + $inside_high}]
}
set flat_low  [tcl::mathfunc::min {*}$flat_times]
set flat_high [tcl::mathfunc::max {*}$flat_times]
puts [format "clock sinks: %s %s top skew %.1f, flat skew %.1f, insertion %.1f ps" $corner $wires \
  [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}] \
  [expr {$flat_high - $flat_low}] $flat_high]

# The earliest and latest registers with their places and gates
set sorted [lsort -real -index 0 [lsearch -all -inline -not -index 1 $rows "SRAM clock pins"]]
set count [expr {min(8, [llength $sorted])}]
foreach {label part} [list earliest [lrange $sorted 0 [expr {$count - 1}]] \
                           latest [lrange $sorted end-[expr {$count - 1}] end]] {
  foreach row $part {
    lassign $row time group name x y gate
    puts [format "  %-8s %7.1f  %-48s (%6.1f, %6.1f)  %s" $label $time $name $x $y $gate]
  }
}
if {[info exists ::env(SINKS_TABLE)]} {
  set out [open $::env(SINKS_TABLE) w]
  foreach row $rows { puts $out [join $row \t] }
  close $out
}
