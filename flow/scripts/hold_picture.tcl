# ==============================================================================
# hold_picture.tcl : a level's layout with the hold buffers marked
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The top by default; a partition names its SRAM views in MACRO_LEFS.
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
} else {
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $::env(CHANNEL_LEF)
}
read_def $::env(TOP_DEF)

# Macro outlines and names only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Labels" visible true

# One label per hold buffer, because a buffer is only a pixel or two wide
# at this scale and a highlighted outline is lost. Red keeps the marks apart
# from the yellow macro names.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  add_label -position [list $x $y] -anchor center -color red -size 12 x
  incr count
}
if {$count == 0} {
  error "hold picture: no hold buffers in $::env(TOP_DEF)"
}
puts "hold picture: $count hold buffers marked"

# The whole die, named as an area, since a picture of the fitted view alone
# is not written offscreen
set die  [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $units}
}]
save_image -area $area -width 1600 $::env(PICTURE)
