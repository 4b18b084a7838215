# Gallarate-FDE fill and final database

source $env(FLOW_DIR)/common.tcl
load_tree_stage $env(INPUT_ODB)
set_thread_count $env(THREADS)

# Fill the rows
# Plain filler cells only, since decap cells put in after routing can break spacing to the wires.
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

# Write the final views
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $env(OUTPUT_ODB)
write_def $env(OUTPUT_DEF)
write_verilog -remove_cells $env(FINAL_REMOVE_CELLS) $env(OUTPUT_NETLIST)

# Extract and time
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(OUTPUT_SPEF)
read_spef $env(OUTPUT_SPEF)
report_design_area
report_slack_table
report_check_types -max_slew -max_capacitance -max_fanout

# Check the supply drop
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they take the values of the
# kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
analyze_power_grid -net VDD -corner ss
analyze_power_grid -net VSS -corner ss
