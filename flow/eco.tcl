# Gallarate-FDE ECO on the routed database

source $env(FLOW_DIR)/common.tcl
load_tree_stage $env(INPUT_ODB)
set_thread_count $env(THREADS)
set_dont_use $env(LAYOUT_DONT_USE)
set block [ord::get_db_block]

# Time the routed wires
# The router's own extraction stands in for sign-off's until ECO_SPEF names sign-off's parasitics.
if {[info exists env(ECO_SPEF)] && $env(ECO_SPEF) ne ""} {
  foreach corner {ss ff} { read_spef -corner $corner $env(ECO_SPEF) }
} else {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
puts [format "ECO start: setup %.1f ps, hold %.1f ps" [expr {$setup_worst * 1e12}] [expr {$hold_worst * 1e12}]]
if {$setup_worst >= 0 && $hold_worst >= 0} {
  puts "ECO: nothing to repair"
  write_db $env(OUTPUT_ODB)
  exit 0
}

# Note the cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair the last misses
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0

# Legalize new and resized cells only
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Take the wires off every touched net
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the touched nets
detailed_route -output_drc $env(ROUTE_DRC_REPORT) -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
  -top_routing_layer $env(MAX_ROUTING_LAYER) -verbose 1
global_connect
check_placement -verbose

# Report timing after the ECO
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_slack_table

write_db $env(OUTPUT_ODB)
