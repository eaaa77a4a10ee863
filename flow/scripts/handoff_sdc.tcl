# ==============================================================================
# handoff_sdc.tcl : hand-off SDC of one level, mode and corner
# ==============================================================================

source [file join [file dirname [info script]] handoff_design.tcl]

set project_sdc $::env(PROJECT_SDC)
set out_file    $::env(HANDOFF_SDC)
set mode        $::env(HANDOFF_MODE)

# ------------------------------------------------------------------------------
# Project constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $project_sdc

set figures [open $::env(HANDOFF_FIGURES) w]
foreach {name value} [handoff_figures] {
  puts $figures [format "%-24s %.4f" $name $value]
}
close $figures

# ------------------------------------------------------------------------------
# Mean clock arrivals
# ------------------------------------------------------------------------------
# Early and late arrival of the clock's rising edge at a register pin, as
# the timer reports it.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
                    %f:%f early late] != 2} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

set latencies  {}
set propagated 0

# The helper sets every clock propagated at its first call, so the hand-off
# file does the same at that point.
proc mean_arrival {clock} {
  if {!$::propagated} {
    record set_propagated_clock [object all_clocks]
    set ::propagated 1
  }
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    dict set ::latencies $clock {}
    return [list -clock $clock]
  }
  set pin [lindex $words $at+1]
  dict set ::latencies $clock [list [get_full_name $pin] {*}[rise_arrival $pin $clock]]
  return [list -clock $clock -reference_pin @mean:$clock]
}

# ------------------------------------------------------------------------------
# Constraints as written
# ------------------------------------------------------------------------------
# The project's file is run again in an interpreter of its own, in which
# object queries return their own text and each constraint is recorded
# instead of applied. Loops and conditions thus unroll as the timer saw them.
set objects {}
set lines   {}

proc word_text {word} {
  if {[dict exists $::objects $word]} { return [dict get $::objects $word] }
  if {[string first @obj $word] >= 0 || [string first @mean: $word] >= 0} {
    error "a query result inside a list cannot be written: $word"
  }
  return [list [regsub -all {\s+} [string trim $word] " "]]
}

proc object {command args} {
  set text "\[[join [lmap word [list $command {*}$args] { word_text $word }]]\]"
  set token @obj[dict size $::objects]
  dict set ::objects $token $text
  return $token
}

proc record {command args} {
  lappend ::lines [join [lmap word [list $command {*}$args] { word_text $word }]]
  return ""
}

proc section {title} {
  lappend ::lines "" "# [string repeat - 78]" "# $title" "# [string repeat - 78]"
}

# Clock path credit of the worst path to an output under the project's
# constraints. The timer gives it where the launching register and the
# reference pin share a stretch of the clock tree.
proc output_credit {port side} {
  with_output_to_variable text [list report_checks -to $port -path_delay $side \
    -format full_clock_expanded -digits 6]
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    return [expr {abs($credit)}]
  }
  return 0.0
}

# A delay that counts from the mean arrival becomes a plain number against
# the clock edge. An input adds the reference pin's late arrival to its
# -max delay and the early one to its -min delay. An output takes off the
# early arrival from -max and the late one from -min, and gives back its
# worst path's clock path credit, so that it is written port by port.
proc port_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0 || ![string match @mean:* [lindex $args $at+1]]} {
    return [record $command {*}$args]
  }
  set clock [string range [lindex $args $at+1] 6 end]
  set args  [lreplace $args $at $at+1]
  lassign [dict get $::latencies $clock] pin early late

  set flags {}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {[string match -* $word] && ![string is double $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  lassign $values delay ports
  if {("-max" in $flags) == ("-min" in $flags)} {
    error "$command against a mean arrival needs exactly one of -max and -min: $args"
  }
  set side [expr {"-max" in $flags ? "max" : "min"}]

  if {$command eq "set_input_delay"} {
    set value [expr {$delay + ($side eq "max" ? $late : $early)}]
    return [record $command -clock $clock {*}$flags [format %.4f $value] $ports]
  }

  set groups {}
  set query [string range [dict get $::objects $ports] 1 end-1]
  foreach port [uplevel #0 $query] {
    set credit [output_credit $port $side]
    if {$side eq "max"} {
      set value [format %.4f [expr {$delay - $early - $credit}]]
    } else {
      set value [format %.4f [expr {$delay - $late + $credit}]]
    }
    dict lappend groups $value [get_full_name $port]
  }
  dict for {value names} $groups {
    set token @obj[dict size $::objects]
    dict set ::objects $token "\[get_ports {[join [lsort -dictionary $names]]}\]"
    record $command -clock $clock {*}$flags $value $token
  }
}

set reader [interp create]
$reader eval {
  # Bus indices such as [*] and [3] stand for themselves, as in the timer.
  proc unknown {name args} {
    if {![llength $args] && [regexp {^[0-9*:]+$} $name]} { return "\[$name\]" }
    error "no hand-off rule for $name"
  }
  # The helper is left out, and any other sourced file refused.
  proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} { error "cannot follow source $file" }
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells \
                 all_inputs all_outputs all_clocks all_registers} {
  $reader alias $command object $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency \
                 set_clock_groups set_clock_transition set_propagated_clock set_sense \
                 set_timing_derate set_case_analysis set_driving_cell set_load \
                 set_input_transition set_max_transition set_max_capacitance set_max_fanout \
                 set_false_path set_max_delay set_min_delay set_multicycle_path \
                 set_disable_timing} {
  $reader alias $command record $command
}
$reader alias set_input_delay  port_delay set_input_delay
$reader alias set_output_delay port_delay set_output_delay
$reader alias at_mean_arrival  mean_arrival
$reader alias section          section

# Ruled section titles become calls, so that they reach the hand-off file.
set file [open $project_sdc]
set text [read $file]
close $file
regsub -all -line {^# -{20,}\n# ([^\n]+)\n# -{20,}$} $text {section {\1}} text
$reader eval $text
interp delete $reader

# ------------------------------------------------------------------------------
# Hand-off file
# ------------------------------------------------------------------------------
set name [file tail $out_file]
set rule "# [string repeat = 78]"
set file [open $out_file w]
puts $file $rule
puts $file "# $name : $level, $mode mode, $corner corner"
puts $file $rule
puts $file "# Written by handoff_sdc.tcl from $project_sdc and the routed layout."
puts $file "# Times are in ps and capacitances in fF."
puts $file "# Port delays that count from a clock's mean arrival at the registers"
puts $file "# hold that arrival at this corner as a number. Each output delay also"
puts $file "# gives back the clock path credit of its worst path (the stretch of tree"
puts $file "# that its register shares with the reference pin), so outputs come in"
puts $file "# groups of equal delay."
puts $file "#"
puts $file [format "#   %-10s %9s %9s  %s" clock early late "reference pin"]
dict for {clock values} $latencies {
  if {![llength $values]} {
    puts $file [format "#   %-10s %9s %9s  %s" $clock - - "no register"]
    continue
  }
  lassign $values pin early late
  puts $file [format "#   %-10s %9.4f %9.4f  %s" $clock $early $late $pin]
}
puts $file [join $lines "\n"]
close $file
puts "hand-off SDC: $out_file"
