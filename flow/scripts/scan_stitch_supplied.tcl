# ==============================================================================
# scan_stitch_supplied.tcl : chains stitched, new cells on the supplies
# ==============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# The stitch adds its lockup latches after the grid's connections were made,
# and the released partitions joined them to VDD and VSS only after the
# tree. A placement that starts a new layout joins them here, so that the
# placed-design check finds every supply pin connected.
global_connect
