# ==============================================================================
# top_placed.tcl : placed timing, utilization and layout export
# ==============================================================================

set report $::env(REPORTS_DIR)/3_top_placed.rpt
set detail $::env(REPORTS_DIR)/3_top_paths.rpt

# ------------------------------------------------------------------------------
# Slack by clock
# ------------------------------------------------------------------------------
set lines {}
foreach clock [get_clocks *] {
  set name  [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -corner slow \
    -group_path_count 1]
  if {[llength $paths] == 0} continue
  lappend lines [format "%-12s setup WNS  %9.1f ps  (slow)" $name \
    [get_property [lindex $paths 0] slack]]
}
lappend lines [format "%-12s setup TNS  %9.1f ps  (slow)" all [total_negative_slack -max]]
lappend lines [format "%-12s hold WNS   %9.1f ps  (fast)" all [worst_slack -min]]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# The top's own area is the die less the partitions, the channels between
# them and the keep-out.
set block [ord::get_db_block]
set dbu2  [expr {pow([$block getDbUnitsPerMicron], 2)}]
proc box_area {box} {
  return [expr {double([$box dx]) * [$box dy]}]
}

set cell_area      0.0
set cell_count     0
set slvt_count     0
set sram_area      0.0
set partition_area 0.0
set partitions     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq "rtsa_channel"} {
    set partition_area [expr {$partition_area + $area}]
    lappend partitions [$inst getBBox]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} { incr slvt_count }
  }
}

set channel_area 0.0
set previous ""
foreach box [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $partitions] {
  if {$previous ne ""} {
    set channel_area [expr {$channel_area + double([$box yMin] - [$previous yMax]) * [$box dx]}]
  }
  set previous $box
}

set die          [$block getDieArea]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout_area [box_area $box]
  }
}

set die_area [box_area $die]
set own_area [expr {$die_area - $partition_area - $channel_area - $keepout_area}]

foreach {label value} [list \
    die         $die_area \
    partitions  $partition_area \
    channels    $channel_area \
    keep-out    $keepout_area \
    "top area"  $own_area \
    "std cells" $cell_area \
    SRAMs       $sram_area] {
  lappend lines [format "%-12s %10.1f um2" $label [expr {$value / $dbu2}]]
}
lappend lines [format "%-12s %10d" "cell count" $cell_count]
lappend lines [format "%-12s %10.1f %%" utilization \
  [expr {100.0 * ($cell_area + $sram_area) / $own_area}]]
lappend lines [format "%-12s %10.1f %%" "SLVT share" \
  [expr {100.0 * $slvt_count / max($cell_count, 1)}]]

set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $detail
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $detail

# ------------------------------------------------------------------------------
# Layout for the picture
# ------------------------------------------------------------------------------
write_def $::env(RESULTS_DIR)/3_place.def
