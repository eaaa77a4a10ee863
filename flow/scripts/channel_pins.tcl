# ==============================================================================
# channel_pins.tcl : pin edges of the channel partition
# ==============================================================================

# The sample link enters on the west edge, level with its die port. All
# other pins face the top on the east edge.
set west_pins [get_ports {clk_smp rst_smp_n smp_iq[*] smp_valid}]
set east_pins [get_ports {rst_core_n start_* sym_* gate_* rbp_* reg_* \
                          scan_en test_mode scan_in[*] scan_out[*]}]

# clk_core enters at the middle of the east edge, where the top's trunk
# branch ends, and its tree runs west from there.
set die       [ord::get_die_area]
set middle    [expr {([lindex $die 1] + [lindex $die 3]) / 2.0}]
set clock_pin [format "right:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

# The sample pins keep above the SRAM flush with the west edge, whose
# obstruction covers M4 up to 42 um.
set sample_pins [format "left:%.3f-%.3f" 43.0 [expr {[lindex $die 3] - 0.5}]]

set_io_pin_constraint -region $clock_pin   -pin_names clk_core
set_io_pin_constraint -region $sample_pins -pin_names [lmap port $west_pins { get_name $port }]
set_io_pin_constraint -region right:*     -pin_names [lmap port $east_pins { get_name $port }]
