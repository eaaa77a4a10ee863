# ==============================================================================
# top_boundary_hold.tcl : hold into the partitions repaired on routed wires
# ==============================================================================
# Sourced by the ECO stage once the partition views, the functional
# constraints and the top's extracted wires are loaded.

# The router's extraction reaches the partitions' clock pins through the
# placed trunk about 12 ps sooner at FF than the sign-off command's, so hold
# into the partitions is repaired here to ECO_BOUNDARY_HOLD on these wires
# (specification section 13.3). Each short input gets one buffer at a time,
# kept out of later repair.
set boundary_target $::env(ECO_BOUNDARY_HOLD)
set boundary_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rtsa_channel"] -filter "direction == input"] {
  for {set step 0} {$step < 6} {incr step} {
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    if {![llength $paths]} break
    set slack [get_property [lindex $paths 0] slack]
    if {$slack >= $boundary_target} break
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name hold_boundary -net_name hold_boundary]
    set_dont_touch $buffer
    incr boundary_buffers
    puts [format "eco: %s at %.1f ps, buffer %s" [get_full_name $pin] $slack [get_full_name $buffer]]
  }
}
puts "eco: $boundary_buffers buffers before partition inputs"
