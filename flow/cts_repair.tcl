# Gallarate-FDE timing repair behind the clock tree

source $env(FLOW_DIR)/common.tcl
load_tree_stage $env(INPUT_ODB)
set_thread_count $env(THREADS)
estimate_parasitics -placement
set_dont_use $env(LAYOUT_DONT_USE)

# Report timing before repair
report_worst_slack -max
report_worst_slack -min

# Repair slew, load and fanout of the new nets
repair_design

# Repair setup, then hold at both corners
# The hold margin covers what routing and extraction take from the narrowest paths. The macro inputs carry the
# fakeram's own hold time of about 50 ps, which the repair meets like any other check.
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing after repair
estimate_parasitics -placement
report_design_area
report_slack_table
report_check_types -max_slew -max_capacitance -max_fanout

write_db $env(OUTPUT_ODB)
