# ==============================================================================
# rtsa_channel.extra.sdc : constraints added by the failing placed case
# ==============================================================================

# The partition has no port reg_spare.
set_input_delay -clock clk_core -max 400 [get_ports reg_spare]

# reg_ack loses its output delay.
unset_output_delay -clock clk_core [get_ports reg_ack]
