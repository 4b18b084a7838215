# Gallarate-FDE functional ECO 1 on the release database

source $env(FLOW_DIR)/common.tcl
load_tree_stage $env(INPUT_ODB)
set_thread_count $env(THREADS)
set_dont_use $env(LAYOUT_DONT_USE)
set db [ord::get_db]
set block [ord::get_db_block]
source $env(ECO_CHANGES)

# Note the cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Sum the routed wire
proc wire_length {} {
  set block [ord::get_db_block]
  set total 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} { set total [expr {$total + [$wire getLength]}] }
  }
  return [expr {$total / double([$block getDbUnitsPerMicron])}]
}
set wire_before [wire_length]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { stage_fail "no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { stage_fail "no cell $name" }
  return $inst
}

# Mark a net for routing again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

# Open the edit
remove_fillers
global_route -start_incremental

# Make the new nets and cells
foreach name $eco_nets { odb::dbNet_create $block $name }
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { stage_fail "no cell type $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins { [$inst findITerm $pin] connect [find_net $net_name] }
  lappend new_cells $inst
}

# Make the new registers scan flops
# DFFHQNxN becomes the SDFHxN of the same threshold, as in the scan flop swap.
set scan_en [find_net scan_en]
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name data output siblings
  # The database keeps a bracket of a register's name escaped, as it reads the synthesized netlist's names.
  set name [string map {[ \\[ ] \\]} $name]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} {
    stage_fail "register $name is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"] $name]
  [$inst findITerm D] connect [find_net $data]
  if {$output eq ""} { set output "${name}_scan"; odb::dbNet_create $block $output }
  [$inst findITerm QN] connect [find_net $output]
  lappend new_registers [list $inst $siblings]
  lappend new_cells $inst
}

# Move the changed loads by their own pins
set moved 0
foreach move $eco_moves {
  lassign $move inst_name pin net_name current
  if {$inst_name eq "port"} {
    set term [$block findBTerm $pin]
  } else {
    set term [[find_inst $inst_name] findITerm $pin]
  }
  set old_net [$term getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne $current} { stage_fail "$inst_name/$pin is not on $current" }
  touch $old_net
  $term disconnect
  $term connect [find_net $net_name]
  touch [find_net $net_name]
  incr moved
}
puts "ECO: [llength $new_cells] cells added, $moved loads moved"

# Remove the cells that nothing reads
# A removed register leaves its chain: the next stage takes the register's scan input.
proc scan_next {inst} {
  set frontier [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set following {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] } }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $iterm]
        }
        if {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
          lappend following [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $following
  }
  return [list none ""]
}

proc chain_of {inst} {
  for {set steps 0} {$steps < 20000} {incr steps} {
    lassign [scan_next $inst] kind next
    if {$kind eq "port"} { return [regsub {^scan_out\[([0-9]+)\]$} [$next getName] {\1}] }
    if {$kind ne "flop"} { stage_fail "the chain after [$inst getName] breaks" }
    set inst [$next getInst]
  }
  stage_fail "the chain after [$inst getName] does not end"
}

set chain_added [dict create]
set removed 0
foreach name $eco_removed {
  set inst [find_inst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [scan_next $inst] kind next
    if {$kind ne "flop"} { stage_fail "removed register $name ends its chain" }
    dict incr chain_added [chain_of $inst] -1
    set scan_in [[$inst findITerm SI] getNet]
    touch [$next getNet]
    $next disconnect
    $next connect $scan_in
  }
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  odb::dbInst_destroy $inst
  incr removed
}
puts "ECO: $removed cells removed"

# Check that every read net has a driver
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } else { incr loads } }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads } }
  if {$loads && $drivers != 1} { stage_fail "net [$net getName] has $drivers drivers" }
}

# Place each new cell at the centre of the cells it joins
# Nets of more than 32 pins and the clock and scan nets are left out, so that a cell is placed by its logic.
# Cells joined only to other new cells follow in later passes. A cell that joins only wider nets, such as an
# inverter between two wide selects, is placed by those nets once every other cell stands.
set dbu [$block getDbUnitsPerMicron]
set waiting $new_cells
foreach fanout_limit {32 1000000} {
  for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set still {}
    foreach inst $waiting {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getName] eq "scan_en"} continue
        if {[llength [$net getITerms]] > $fanout_limit} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count == 0} { lappend still $inst; continue }
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
    set waiting $still
  }
}
if {[llength $waiting]} { stage_fail "[llength $waiting] new cells join no placed cell" }

# Join each new register to the tree and the chains
# The clock comes from the leaf net of a register of the release on the same clock, so the register sits under the
# same gate: of those registers' leaf nets, the one whose buffer stands nearest, which keeps the clock wire short.
# The scan enable comes from the nearest such register's enable net, and the register follows that register in its
# chain, or comes before it where it is the last stage.
proc leaf_distance {inst net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [distance $inst [$iterm getInst]] }
  }
  return 1e12
}

# A register further from its leaf buffer than the release's farthest, about 40 um, moves towards the buffer to
# that distance, so that its clock pin's slew stays as the release's.
proc pull_to_leaf {inst net} {
  set limit [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set length [leaf_distance $inst $net]
  if {$length <= $limit} return
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] leaf_x leaf_y }
  }
  lassign [$inst getLocation] x y
  set share [expr {double($limit) / $length}]
  $inst setLocation [expr {round($leaf_x + ($x - $leaf_x) * $share)}] [expr {round($leaf_y + ($y - $leaf_y) * $share)}]
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# ECO_LEAF_SINK_MAX caps the sinks of a leaf net that takes new registers, and ECO_LEAF_ADD_MAX the new registers
# on it, so that a leaf buffer near a crowd of new registers keeps its slew. A leaf at either cap is passed over for
# the nearest leaf of the siblings with room, and where none has room, the leaf with the fewest sinks takes the
# register.
set leaf_sink_max [expr {[info exists env(ECO_LEAF_SINK_MAX)] && $env(ECO_LEAF_SINK_MAX) ne "" ? $env(ECO_LEAF_SINK_MAX) : 1000000}]
set leaf_add_max [expr {[info exists env(ECO_LEAF_ADD_MAX)] && $env(ECO_LEAF_ADD_MAX) ne "" ? $env(ECO_LEAF_ADD_MAX) : 1000000}]
set leaf_added [dict create]

proc leaf_sinks {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc leaf_full {net} {
  global leaf_sink_max leaf_add_max leaf_added
  set added [expr {[dict exists $leaf_added [$net getName]] ? [dict get $leaf_added [$net getName]] : 0}]
  return [expr {[leaf_sinks $net] >= $leaf_sink_max || $added >= $leaf_add_max}]
}

foreach entry $new_registers {
  lassign $entry inst siblings
  set nearest ""
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL" || ![string match SDFH* [[$sibling getMaster] getName]]} continue
    if {$nearest eq "" || [distance $inst $sibling] < [distance $inst $nearest]} { set nearest $sibling }
  }
  if {$nearest eq ""} { stage_fail "no register to take the clock of [$inst getName] from" }
  set clock_net [[$nearest findITerm CLK] getNet]
  set best [leaf_distance $inst $clock_net]
  set best_sinks [leaf_sinks $clock_net]
  set best_full [leaf_full $clock_net]
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL" || ![string match SDFH* [[$sibling getMaster] getName]]} continue
    set net [[$sibling findITerm CLK] getNet]
    set length [leaf_distance $inst $net]
    set sinks [leaf_sinks $net]
    set full [leaf_full $net]
    if {(!$full && $best_full) || (!$full && !$best_full && $length < $best) || ($full && $best_full && $sinks < $best_sinks)} {
      set best $length
      set best_sinks $sinks
      set best_full $full
      set clock_net $net
    }
  }
  dict incr leaf_added [$clock_net getName]
  pull_to_leaf $inst $clock_net
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  touch $clock_net
  touch [[$nearest findITerm SE] getNet]

  lassign [scan_next $nearest] kind next
  if {$kind eq "flop"} {
    set into $next
  } else {
    set into [$nearest findITerm SI]
  }
  set scan_in [$into getNet]
  [$inst findITerm SI] connect $scan_in
  $into disconnect
  $into connect [[$inst findITerm QN] getNet]
  touch $scan_in
  dict incr chain_added [chain_of $inst]
}

# Write the chains of the ECO
set lines [split [string trim [read [open $env(SCAN_REPORT_IN)]]] "\n"]
set report [open $env(SCAN_REPORT) w]
puts $report [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] chain length clock first last
  set extra [expr {[dict exists $chain_added $chain] ? [dict get $chain_added $chain] : 0}]
  puts $report [join [list $chain [expr {$length + $extra}] $clock $first $last] "\t"]
  puts "Chain $chain: $extra new flops, [expr {$length + $extra}] in all"
}
close $report

# Legalize the new cells only
proc legalize_changed {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
legalize_changed $before

# Note the nets of every new or changed cell
proc touch_changed {before} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
touch_changed $before

# Repair the new logic before it is routed
# Synthesis sizes the new cells for no wire, and on routed wires repair changes only a few cells at a time. On wires
# estimated from the placement, repair may size, buffer and rebuild the new cells, while every release cell and
# every net that the edit left alone is dont_touch, and release cells stay where they are: placement estimates read some release paths slower than their
# routed wires do. The core has room, so repair may spend more area on time than the release's price. The new cells
# are then legalized again.
set_opt_config -area_per_period 20
estimate_parasitics -placement
set held {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN) -skip_cell_moves -skip_placing_again
foreach object $held { $object setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
legalize_changed $before

# Forget the nets that the repair removed
set kept [dict create]
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set kept $name $net }
}
set touched $kept

# Take the wires off every touched net
proc strip_wires {} {
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

touch_changed $before
strip_wires
global_route -end_incremental
puts "ECO: [dict size $touched] nets to route again"

# Route the touched nets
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

# Repair setup and hold on the routed wires
# The margins are the release's. Each round repairs in an incremental routing session, legalizes what it added or
# resized, and routes those nets again. A further round runs while setup still misses and the last one gained
# more than 5 ps.
proc repair_round {before} {
  global env touched
  set block [ord::get_db_block]
  set repaired [dict create]
  foreach inst [$block getInsts] {
    dict set repaired [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $env(SETUP_MARGIN) -skip_cell_moves

  # Pad hold to the margin on the ECO's own nets only
  # After routing, many release paths hold between 0 and the margin, and padding them would put buffers all
  # over the die, so every release cell and every net that the edit left alone is dont_touch for this step. A
  # second pass with no margin then repairs any path that the edit left short, as the release ECO stage does.
  set guarded {}
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend guarded $inst
    }
  }
  repair_timing -hold -hold_margin $env(HOLD_MARGIN)
  foreach object $guarded { $object setDoNotTouch 0 }
  repair_timing -hold -hold_margin 0

  legalize_changed $repaired
  set round_touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $repaired $name] && [dict get $repaired $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set round_touched [$net getName] $net }
    }
  }
  dict for {name net} $round_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set touched $name $net
  }
  global_route -end_incremental
  puts "ECO: [dict size $round_touched] nets to route again after repair"
  route_touched
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set setup_worst [sta::worst_slack_cmd max]
puts [format "ECO routed: setup %.1f ps, hold %.1f ps" [expr {$setup_worst * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
for {set round 1} {$round <= 3} {incr round} {
  repair_round $before
  set last $setup_worst
  set setup_worst [sta::worst_slack_cmd max]
  puts [format "ECO repair round %d: setup %.1f ps, hold %.1f ps" $round [expr {$setup_worst * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$setup_worst >= 0 || $setup_worst - $last < 5e-12} break
}
global_connect

# Count what the ECO changed
set added 0
set resized 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { incr added; continue }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation]} { incr moved_cells }
}
set gone 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $entry 0]]} { incr gone }
}
puts "ECO figures: $added cells added, $gone removed, $resized resized, $moved_cells moved"

# List the release cells that the ECO removed, moved or resized, the new registers and the other new cells
set listing [open $env(ECO_CELL_REPORT) w]
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {[string match FILLER* [lindex $entry 0]]} continue
  if {$inst eq "NULL"} {
    puts $listing "removed\t$name"
    continue
  }
  if {[$inst getLocation] ne [lindex $entry 1]} { puts $listing "moved\t$name" }
  if {[[$inst getMaster] getName] ne [lindex $entry 0]} { puts $listing "resized\t$name" }
}
set registers [dict create]
foreach entry $new_registers {
  set name [[lindex $entry 0] getName]
  dict set registers $name 1
  puts $listing "register\t$name"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && ![dict exists $registers $name]} { puts $listing "added\t$name" }
}
close $listing
puts [format "ECO wire length: %.0f um before, %.0f um after" $wire_before [wire_length]]

# Fill the rows
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

# Write the final views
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
