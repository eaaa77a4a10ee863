# ==============================================================================
# rtsa_channel.shift.sdc : sample FIFO exception with one capture misspelt
# ==============================================================================

# ------------------------------------------------------------------------------
# Sample FIFO crossing
# ------------------------------------------------------------------------------
# u_smp_if.sample_qi* names no register of the partition.
set smp_sources   [get_cells {u_smp_if.g_entry* u_smp_if.write_gray* u_smp_if.write_active*}]
set core_captures [get_pins -of_objects [get_cells {u_smp_if.sample_qi* u_smp_if.g_write_gray_sync* \
                                                   u_smp_if.u_write_active_sync*}] -filter "name == D"]
set_false_path -hold -from $smp_sources -to $core_captures
