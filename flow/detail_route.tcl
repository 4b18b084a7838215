# Gallarate-FDE detailed route

source $env(FLOW_DIR)/common.tcl
load_tree_stage $env(INPUT_ODB)
set_thread_count $env(THREADS)

# Route in detail
detailed_route -output_drc $env(ROUTE_DRC_REPORT) -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
  -top_routing_layer $env(MAX_ROUTING_LAYER) -verbose 1

# Check the routes
check_wiring


write_db $env(OUTPUT_ODB)
