# ==============================================================================
# check_handoff_sdc.tcl : hand-off SDC against the project's constraints
# ==============================================================================

source [file join [file dirname [info script]] .. flow scripts handoff_design.tcl]

set handoff_sdc $::env(HANDOFF_SDC)
set limit       1.0

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------
# The session holds no helper, so a file that still needs one stops here.
set file [open $handoff_sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s|at_mean_arrival|mean_clock_arrival} $text line]} {
  puts "FAIL  [file tail $handoff_sdc] needs the helper: $line"
  exit 1
}
read_sdc $handoff_sdc

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------
# The level's worst setup and hold, and those of the paths through each
# port, must agree with the project's constraints within the limit.
set project {}
set file [open $::env(HANDOFF_FIGURES)]
foreach {name value} [read $file] { dict set project $name $value }
close $file

set name     [file tail $handoff_sdc]
set figures  [handoff_figures]
set failures {}
set largest  {0.0 -}
foreach {figure worst} $figures {
  if {![dict exists $project $figure]} {
    lappend failures "$figure has paths only under the hand-off constraints"
    continue
  }
  set reference [dict get $project $figure]
  set delta [expr {$worst - $reference}]
  if {$figure in {setup hold}} {
    puts [format "%-4s  %-24s %-5s hand-off %10.4f ps  project %10.4f ps  difference %8.4f ps" \
      [expr {abs($delta) <= $limit ? "PASS" : "FAIL"}] $name $figure $worst $reference $delta]
  } elseif {abs($delta) > abs([lindex $largest 0])} {
    set largest [list $delta $figure]
  }
  if {abs($delta) > $limit} {
    lappend failures [format "%s differs by %.4f ps (hand-off %.4f, project %.4f)" $figure $delta $worst $reference]
  }
}
foreach figure [dict keys $project] {
  if {![dict exists $figures $figure]} {
    lappend failures "$figure has paths only under the project's constraints"
  }
}

set ports [expr {[dict size $figures] - 2}]
puts [format "INFO  %-24s %d port figures, the largest difference %.4f ps at %s" \
  $name $ports {*}$largest]
foreach failure [lrange $failures 0 9] {
  puts "FAIL  $name $failure"
}
if {[llength $failures]} {
  puts "FAIL  $name differs from the project's constraints in [llength $failures] figures"
  exit 1
}
puts [format "PASS  %-24s worst setup %.2f ps, hold %.2f ps and %d port figures as the project's within %g ps" \
  $name [dict get $figures setup] [dict get $figures hold] $ports $limit]
