# Gallarate-FDE global placement

source $env(FLOW_DIR)/common.tcl
load_stage $env(INPUT_ODB)
set_thread_count $env(THREADS)

# Place cells
# Timing-driven placement times the ports against the clock tree still to be built.
global_placement -timing_driven -virtual_cts -density $env(PLACE_DENSITY) \
  -pad_left $env(CELL_PAD_SITES) -pad_right $env(CELL_PAD_SITES)

# Report area and slack
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $env(OUTPUT_ODB)
