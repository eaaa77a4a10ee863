# ==============================================================================
# check_clock_slew.tcl : clock-path slew against the SDC's limit
# ==============================================================================

# The limits are taken as the SDC sets them, before the timer sees them.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    lassign $words value objects
    foreach clock [get_clocks $objects] {
      dict set clock_path_limits [get_name $clock] $value
    }
  }
  set command [linsert $args 0 sdc_set_max_transition]
  eval $command
}

source [file join [file dirname [info script]] flat_design.tcl]

# ------------------------------------------------------------------------------
# Clock network pins
# ------------------------------------------------------------------------------
# Every leaf pin and port that carries a clock: the root muxes, buffers,
# inverters, clock gates and the clock pins of registers and SRAMs.
set network {}
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
  if {[catch {sta::is_clock $pin} carries] || !$carries} continue
  if {[get_property $pin is_hierarchical]} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks]} continue
  lappend network [list [get_full_name $pin] [get_property $pin slew_max] $clocks]
}
puts "clock network: [llength $network] pins and ports"

# ------------------------------------------------------------------------------
# Slew by clock
# ------------------------------------------------------------------------------
set failures 0
set worst {}
set over {}
foreach entry $network {
  lassign $entry name slew clocks
  foreach clock $clocks {
    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 1]} {
      dict set worst $clock [list $name $slew]
    }
    if {[dict exists $clock_path_limits $clock] && $slew > [dict get $clock_path_limits $clock]} {
      dict lappend over $clock [list $name $slew]
    }
  }
}

puts "figures:"
puts [format "%-12s %9s %9s  %s" clock "limit ps" "worst ps" "at"]
foreach clock [lsort [dict keys $worst]] {
  lassign [dict get $worst $clock] name slew
  set limit [expr {[dict exists $clock_path_limits $clock] ? [dict get $clock_path_limits $clock] : "-"}]
  puts [format "%-12s %9s %9.1f  %s" $clock $limit $slew $name]
}
puts ""

if {![dict size $clock_path_limits]} {
  puts "N/A   clock-path slew $mode $corner    the SDC sets no clock-path slew limit"
  exit 0
}
foreach clock [lsort [dict keys $clock_path_limits]] {
  set pins [expr {[dict exists $over $clock] ? [dict get $over $clock] : {}}]
  set passed [expr {![llength $pins]}]
  incr failures [expr {!$passed}]
  puts [format "%-4s  %-30s %d pins over %s ps" [expr {$passed ? "PASS" : "FAIL"}] \
    "$clock slew $mode $corner" [llength $pins] [dict get $clock_path_limits $clock]]
  foreach item [lrange [lsort -real -decreasing -index 1 $pins] 0 9] {
    puts [format "        %8.1f ps  %s" [lindex $item 1] [lindex $item 0]]
  }
}
exit [expr {$failures ? 1 : 0}]
