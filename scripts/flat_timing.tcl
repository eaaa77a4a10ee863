# ==============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ==============================================================================

source [file join [file dirname [info script]] flat_design.tcl]
if {!$flat} { fail "TOP_NETLIST is not set" }

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -digits 1

puts "figures:"
set failures 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set passed [expr {$worst >= 0}]
  incr failures [expr {!$passed}]
  puts [format "%-4s  %-22s WNS %8.1f ps  TNS %10.1f ps" [expr {$passed ? "PASS" : "FAIL"}] \
    "$check $mode $corner" $worst $total]
}
exit [expr {$failures ? 1 : 0}]
