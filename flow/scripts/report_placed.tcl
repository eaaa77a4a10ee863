# ==============================================================================
# report_placed.tcl : placed timing, area and threshold mix
# ==============================================================================

set report $::env(REPORTS_DIR)/3_placed_summary.rpt
set detail $::env(REPORTS_DIR)/3_placed_paths.rpt

# ------------------------------------------------------------------------------
# Slack by clock at the slow corner
# ------------------------------------------------------------------------------
set lines {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} continue
  set slack [get_property [lindex $paths 0] slack]
  lappend lines [format "%-10s setup slack %8.1f ps" $name $slack]
}
lappend lines [format "%-10s %-11s %8.1f ps" all "setup TNS" [total_negative_slack -max]]
lappend lines [format "%-10s %-11s %8.1f ps" all "hold WNS" [worst_slack -min]]

# ------------------------------------------------------------------------------
# Area and thresholds
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set cell_area  0.0
set sram_area  0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} { incr slvt_count }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
lappend lines [format "core          %9.1f um2" $core_area]
lappend lines [format "std cells     %9.1f um2 in %d cells" $cell_area $cell_count]
lappend lines [format "SRAMs         %9.1f um2" $sram_area]
lappend lines [format "utilization   %9.1f %%" [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
lappend lines [format "SLVT share    %9.1f %%" [expr {100.0 * $slvt_count / max($cell_count, 1)}]]

set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $detail
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $detail

# ------------------------------------------------------------------------------
# DEF for the sign-off tools
# ------------------------------------------------------------------------------
# The sign-off tools cannot read the layout database, so the placed design
# also leaves a DEF beside it.
write_def $::env(RESULTS_DIR)/3_place.def
