# ==============================================================================
# channel_pins.tcl : pin edges of the channel partition
# ==============================================================================

# The sample link enters on the west edge, level with its die port. All
# other pins face the top on the east edge.
set west_pins [get_ports {clk_smp rst_smp_n smp_iq[*] smp_valid}]
set east_pins [get_ports {clk_core rst_core_n start_* sym_* gate_* rbp_* reg_* \
                          scan_en test_mode scan_in[*] scan_out[*]}]

set_io_pin_constraint -region left:*  -pin_names [lmap port $west_pins { get_name $port }]
set_io_pin_constraint -region right:* -pin_names [lmap port $east_pins { get_name $port }]
