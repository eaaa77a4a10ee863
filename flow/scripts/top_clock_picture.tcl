# ==============================================================================
# top_clock_picture.tcl : the top's clk_core tree coloured by arrival
# ==============================================================================
# SINKS_TABLE is the table of top_clock_sinks.tcl at SS on extracted wires:
# arrival, group, register, x and y, one register a line.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(CHANNEL_LEF)
read_def $::env(TOP_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Labels" visible true

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Registers by arrival
# ------------------------------------------------------------------------------
# Five bands of equal width from the earliest to the latest register, blue
# to red, so that a late or early group stands out by its colour.
set rows {}
set file [open $::env(SINKS_TABLE)]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] time group name x y
  if {$group eq "SRAM clock pins"} continue
  lappend rows [list $time $x $y]
}
close $file
if {![llength $rows]} { error "clock picture: no registers in $::env(SINKS_TABLE)" }

set times [lmap row $rows { lindex $row 0 }]
set low   [tcl::mathfunc::min {*}$times]
set high  [tcl::mathfunc::max {*}$times]
set colors {blue cyan green yellow red}
set bands [llength $colors]
foreach row $rows {
  lassign $row time x y
  set band [expr {min($bands - 1, int(($time - $low) / max(0.1, $high - $low) * $bands))}]
  add_label -position [list $x $y] -anchor center -color [lindex $colors $band] -size 6 .
}

# ------------------------------------------------------------------------------
# Trunk, heads and partition pins
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clk_core_(trunk|branch|head)} $name]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  add_label -position [list $x $y] -anchor center -color white -size 10 +
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtsa_channel"} continue
  set box [[$inst findITerm clk_core] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  add_label -position [list $x $y] -anchor center -color white -size 14 "clk_core"
}

add_label -position [list 5 5] -anchor "bottom left" -color white -size 12 \
  [format "registers %.1f (blue) to %.1f ps (red) at SS" $low $high]
puts [format "clock picture: %d registers, %.1f to %.1f ps" [llength $rows] $low $high]

set die  [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $units}
}]
save_image -area $area -width 1600 $::env(PICTURE)
