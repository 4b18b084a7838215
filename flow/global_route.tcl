# Gallarate-FDE global route

source $env(FLOW_DIR)/common.tcl
load_tree_stage $env(INPUT_ODB)
set_thread_count $env(THREADS)
set_dont_use $env(LAYOUT_DONT_USE)

# Route on M2 to M7
# Signals take M2 to M7 and clocks M4 to M7, with a quarter of each layer's tracks held back for the
# detailed router's access to pins and vias.
set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) $env(GRT_ADJUSTMENT)
global_route -congestion_report_file $env(CONGESTION_REPORT) -verbose

# Repair timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $env(CONGESTION_REPORT)
global_connect

# Report timing on the routes
estimate_parasitics -global_routing
report_design_area
report_slack_table
report_check_types -max_slew -max_capacitance -max_fanout

write_db $env(OUTPUT_ODB)
write_guides $env(OUTPUT_GUIDES)
