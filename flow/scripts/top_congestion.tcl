# ==============================================================================
# top_congestion.tcl : global route of the placed top
# ==============================================================================

read_db $::env(TOP_DB)

# Layers and adjustment as in the flow's global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
