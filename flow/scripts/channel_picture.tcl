# ==============================================================================
# channel_picture.tcl : picture of the routed partition
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(CHANNEL_DEF)

# Cells, SRAMs and signal wires, without the power grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}]
save_image -area $area -width 2000 $::env(PICTURE)
