# Gallarate-FDE metal-only ECO on spare cells

source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/spare_map.tcl
load_tree_stage $env(INPUT_ODB)
set_thread_count $env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $env(ECO_GATES)

# Note the cells and wires as they stand
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
proc wire_state {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  list [$wire getLength] [$wire count] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set wires_before [$net getName] [wire_state $net] }
}

# Choose the spares
resolve_fix
set clusters [spare_clusters]
lassign [clusters_in_reach $clusters] middle ranked
lassign [map_gates $clusters $ranked] chosen mapping
puts "ECO: cluster $chosen takes the fix"

# Mark a net for routing again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

# Make the fix's own nets
set nets $eco_nets
foreach gate $eco_gates {
  foreach {pin name} [lindex $gate 2] {
    if {![dict exists $nets $name]} {
      set net [odb::dbNet_create $block "$env(ECO_PREFIX)$name"]
      if {$net eq "NULL"} { stage_fail "net $env(ECO_PREFIX)$name exists" }
      dict set nets $name $net
    }
  }
}

# Take each spare off its tie net and join it to the fix
global_route -start_incremental
set held_ties {}
set report [open $env(ECO_MAP_REPORT) w]
puts $report "gate\tkind\tspare\tx_um\ty_um\tpins"
foreach gate $eco_gates entry $mapping {
  lassign $gate name kind pins
  set spare [lindex $entry 1]
  $spare setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} { stage_fail "[$spare getName] has no pin $pin" }
    set tie [$iterm getNet]
    touch $tie
    if {$tie ne "NULL" && [$tie isDoNotTouch]} {
      $tie setDoNotTouch 0
      lappend held_ties $tie
    }
    $iterm disconnect
    $iterm connect [dict get $nets $net_name]
    touch [dict get $nets $net_name]
  }
  lassign [centre $spare] x y
  puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $kind [$spare getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $pins]
}
close $report
foreach tie $held_ties { $tie setDoNotTouch 1 }

# Move the loads that the fix takes over
foreach entry $eco_move_pins {
  lassign $entry iterm from to
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $to]
  puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [[dict get $nets $from] getName] to [[dict get $nets $to] getName]"
}

# Check each net of the fix for one driver and a load
dict for {name net} $nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} { stage_fail "net [$net getName] has $drivers drivers and $loads loads" }
}

# Take the wires off every touched net and route them again
proc strip_wires {} {
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
strip_wires
global_route -end_incremental
puts "ECO: [dict size $touched] nets to route again"

# The router can stop on a pin that it finds no way into (DRT-1231), on a net next to the edit that was not
# touched. The wires of every net that the message names are then taken off too, and the route runs again.
proc route_touched {} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::redirectStringBegin
    set status [catch {
      detailed_route -output_drc $::env(ROUTE_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    } message]
    set text [utl::redirectStringEnd]
    puts $text
    if {!$status} return
    puts "ECO: detailed route stopped: $message"
    set block [ord::get_db_block]
    set nets {}
    foreach line [split "$text\n$message" "\n"] {
      if {![string match *DRT-1231* $line]} continue
      foreach word [regexp -all -inline {[^\s,:;()'\"]+} $line] {
        set word [string trimright $word .]
        set net [$block findNet $word]
        if {$net ne "NULL"} { lappend nets $net; continue }
        set inst [$block findInst [lindex [split $word /] 0]]
        if {$inst ne "NULL"} { foreach iterm [$inst getITerms] { lappend nets [$iterm getNet] } }
      }
    }
    if {![llength $nets]} { stage_fail "detailed route stopped without naming a net: $message" }
    global_route -start_incremental
    foreach net $nets { touch $net }
    strip_wires
    global_route -end_incremental
    puts "ECO: [llength $nets] more nets to route again after DRT-1231"
  }
  stage_fail "detailed route did not finish in four attempts"
}
route_touched
set violations [exec sh -c "grep -c violation $env(ROUTE_DRC_REPORT) || true"]
if {$violations != 0} { stage_fail "$violations routing violations, see $env(ROUTE_DRC_REPORT)" }

# Hold the base layers
# No cell may be added, removed, resized, turned or moved, and the fill stays as it was.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    puts "ECO: cell $name changed"
    incr changed
  }
}
set cells_now [llength [$block getInsts]]
if {$changed || $cells_now != [dict size $cells_before]} {
  stage_fail "$changed cells changed, [expr {$cells_now - [dict size $cells_before]}] added"
}

# List the nets whose wires changed
set rerouted [open $env(ECO_NET_REPORT) w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq [wire_state $net]} continue
  puts $rerouted [expr {[dict exists $wires_before $name] ? "rerouted\t$name" : "new\t$name"}]
  incr count
}
close $rerouted
puts "ECO figures: 0 cells added, 0 removed, 0 resized, 0 moved, [llength $mapping] spares in use, $count nets with new wires"

# Time the fix's paths on the routed wires
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
proc sta_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
foreach entry $mapping {
  set output [[lindex $entry 1] findITerm Y]
  foreach {side corner} {max ss min ff} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -through [sta_pin $output]] 0]
    if {$path eq ""} { stage_fail "no timed path through [[lindex $entry 1] getName]" }
    puts [format "ECO path %-9s %-22s %s at %s: %.1f ps" [lindex $entry 0] [[lindex $entry 1] getName] \
      [expr {$side eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
  }
}
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

# Write the final views
write_db $env(OUTPUT_ODB)
write_def $env(OUTPUT_DEF)
write_verilog -remove_cells $env(FINAL_REMOVE_CELLS) $env(OUTPUT_NETLIST)

# Extract and time
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(OUTPUT_SPEF)
read_spef $env(OUTPUT_SPEF)
report_slack_table
report_check_types -max_slew -max_capacitance -max_fanout
