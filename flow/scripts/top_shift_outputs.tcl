# ==============================================================================
# top_shift_outputs.tcl : how long each shift-mode output holds after the edge
# ==============================================================================

set ::env(SESSION_CORNER) $::env(SHIFT_CORNER)
set ::env(SESSION_SDC)    $::env(SHIFT_SDC)
source [file join [file dirname [info script]] top_corner_session.tcl]

# ------------------------------------------------------------------------------
# Hold after the edge
# ------------------------------------------------------------------------------
# With a minimum output delay of 0 each port's hold slack is the time from
# the mean register arrival, where the tester's edge counts, to the port's
# earliest change. The report gives its range for each group of ports.
set_output_delay {*}$shift_clock -min 0 $shift_outputs

set groups [dict create]
foreach port $shift_outputs {
  set name  [get_full_name $port]
  set group [regsub {\[\d+\]$} $name {}]
  set path  [find_timing_paths -to $port -path_delay min]
  if {$path eq ""} {
    error "shift outputs: no timed path to $name"
  }
  dict lappend groups $group [get_property $path slack]
}

set file [open $::env(SHIFT_REPORT) w]
puts $file [format "# shift outputs at %s, held after the edge (ps): ports, least, most" $corner]
dict for {group holds} $groups {
  set holds [lsort -real $holds]
  puts $file [format "%-12s %4d %8.1f %8.1f" $group [llength $holds] [lindex $holds 0] [lindex $holds end]]
}
close $file
puts "shift outputs: $::env(SHIFT_REPORT)"
