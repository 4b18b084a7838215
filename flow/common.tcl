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

# Read the kit and macro views of the SS and FF corners
# The fakeram macros have a typical view only, which serves both corners.
proc read_corner_views {} {
  define_corners ss ff
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) { read_lef $lef }
  foreach lef $::env(MACRO_LEF) { read_lef $lef }
  foreach lib $::env(LIB_FILES) { read_liberty -corner ss $lib }
  foreach lib $::env(LIB_FILES_FF) { read_liberty -corner ff $lib }
  foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }
}

# Load a checkpoint behind the clock tree at both corners
# The SDC is read with the tree flagged as built, so that the port budgets count from the mean clock arrival.
proc load_tree_stage {odb} {
  read_corner_views
  read_db $odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Report setup and hold by clock and corner
proc report_slack_table {} {
  foreach corner {ss ff} {
    foreach clock {clk_core clk_half clk_qtr clk_ring} {
      foreach side {max min} {
        set worst ""
        set tns 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
            -to [get_clocks $clock] -slack_max 0] {
          set slack [get_property $path slack]
          set tns [expr {$tns + $slack}]
          incr failing
        }
        foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -to [get_clocks $clock]] {
          set worst [get_property $path slack]
        }
        set kind [expr {$side eq "max" ? "Setup" : "Hold"}]
        puts [format "%-5s %-2s %-9s WNS %8.1f ps  TNS %10.1f ps  failing %d" $kind $corner $clock $worst $tns $failing]
      }
    }
  }
}
