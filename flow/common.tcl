# Gallarate-FDE flow libraries

# Read the kit and macro views of one corner
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) { read_lef $lef }
  foreach lef $::env(MACRO_LEF) { read_lef $lef }
  foreach lib $::env(LIB_FILES) { read_liberty $lib }
  foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }
}

# Read the constraints
# A constraint that names nothing stops the stage, because it would leave its paths unchecked.
proc read_constraints {} {
  utl::redirectStringBegin
  set status [catch { read_sdc $::env(FLOW_SDC) } message]
  set text [utl::redirectStringEnd]
  puts $text
  if {$status} { stage_fail "constraints: $message" }
  if {[regexp {not found|does nothing} $text]} { stage_fail "a constraint in $::env(FLOW_SDC) names nothing" }
}

# Load a checkpoint with its constraints and wire values
proc load_stage {odb} {
  read_views
  read_db $odb
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Estimate clock wires on M5, where the tree will run, in place of the platform's far higher value.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Stop the stage with an error message
proc stage_fail {message} {
  puts "FAIL: $message"
  exit 1
}
