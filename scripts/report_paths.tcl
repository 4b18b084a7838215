# Gallarate-FDE worst paths

source $env(FLOW_DIR)/common.tcl
set mode $env(PATHS_MODE)
set corner $env(PATHS_CORNER)
set out_dir $env(PATHS_DIR)
set session ${mode}_$corner

# Load the final layout at one corner
# The port budgets count from the mean clock arrival, so the SDC is read with the tree flagged as built.
puts "Loading $env(INPUT_ODB) at $corner in $mode"
read_views
read_db $env(INPUT_ODB)
if {![file readable $env(PATHS_SPEF)]} { stage_fail "no parasitics at $env(PATHS_SPEF)" }
read_spef $env(PATHS_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Check that the parasitics belong to this layout
# Outputs that drive nothing (spare adder carries, unused macro read bits) have no wire and stay unannotated.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stage_fail "no annotation count in: $annotation"
}
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend loaded $name
    continue
  }
  set net [get_nets -of_objects $pin]
  if {$net eq "NULL"} continue
  if {[llength [get_pins -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
}
puts "Drivers without parasitics: $unannotated, partly annotated: $partial, listed with a load: [llength $loaded]"
if {[llength $loaded] || $partial} {
  stage_fail "$env(PATHS_SPEF) misses the wires of [lrange $loaded 0 4]"
}

# Report the worst path of one query and add its line to the summary
set summary [open $out_dir/$session.txt w]
proc report_worst {check name args} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} { stage_fail "$check $name: no path found" }

  # Split the data path into cells and wires
  # Cell delay runs from a pin to the next output, wire delay from a driver to the next input.
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set fanout 0
  set previous ""
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set pin_name [get_full_name $pin]
    set on_cell [expr {[string first / $pin_name] >= 0}]
    set output [expr {[get_property $pin direction] eq "output"}]
    if {$previous ne ""} {
      if {$on_cell && $output} {
        incr cells
        set cell_delay [expr {$cell_delay + $arrival - $previous}]
      } else {
        set wire_delay [expr {$wire_delay + $arrival - $previous}]
      }
    }
    if {!$on_cell || $output} {
      set net [get_nets -of_objects $pin]
      if {$net ne "NULL"} {
        set fanout [expr {max($fanout, [llength [get_pins -of_objects $net -filter "direction == input"]])}]
      }
    }
    set previous $arrival
  }

  # Write the summary line and the full report
  set line [format "%-5s %-2s %-5s %-18s slack %7.1f ps  %2d cells %6.1f ps  wires %5.1f ps  fan-out %3d  %s -> %s" \
    $check $::corner $::mode $name [get_property $worst slack] $cells $cell_delay $wire_delay $fanout \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  puts $line
  puts $::summary $line
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack {*}$args -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} -digits 1 > $::out_dir/${::session}_${check}_$name.rpt
}

# Count the endpoints of a clock with less setup slack than a tenth of its period, by unit
proc count_near {clock} {
  set limit [expr {0.1 * [get_property [get_clocks $clock] period]}]
  set units {}
  set worst {}
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    lappend endpoints [get_property $path endpoint]
    set name [get_full_name [get_property $path endpoint]]
    set unit [expr {[string first / $name] < 0 ? "ports" : [lindex [split $name .] 0]}]
    dict incr units $unit
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} { dict set worst $unit $slack }
  }
  set counts [lmap {unit count} $units { list $unit $count }]
  set total [tcl::mathop::+ 0 {*}[dict values $units]]
  set by_unit [join [lmap pair [lsort -integer -decreasing -index 1 $counts] {
    format "%s %d (worst %.1f ps)" [lindex $pair 0] [lindex $pair 1] [dict get $worst [lindex $pair 0]]
  }] ", "]
  if {!$total} { set by_unit none }

  # Count the gates in the fan-in cones of those endpoints, back to registers, macros and ports
  set block [ord::get_db_block]
  set seen [dict create]
  set queue {}
  foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL"} { lappend queue $iterm }
  }
  while {[llength $queue]} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [$inst isBlock] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend queue $input }
      }
    }
  }
  set gates [dict size $seen]
  set line [format "near  %-2s %-5s %-18s %d endpoints under %.1f ps, %d gates in their cones: %s" $::corner $::mode \
    $clock $total $limit $gates $by_unit]
  puts $line
  puts $::summary $line
}

# Time setup at the slow corner: each clock, the ratio crossings and the profile word
if {$mode eq "func" && $corner eq "SS"} {
  foreach clock {clk_core clk_half clk_qtr clk_ring} {
    report_worst setup $clock -path_group $clock
    count_near $clock
  }
  foreach clock {clk_half clk_qtr} {
    report_worst setup clk_core-$clock -from [get_clocks clk_core] -to [get_clocks $clock]
    report_worst setup $clock-clk_core -from [get_clocks $clock] -to [get_clocks clk_core]
  }
  report_worst setup profile_word -from [get_cells {u_hp.prof_word*}]
  report_worst setup loop_filter -to [get_cells {u_pl.*integrator*}]
  report_worst setup inputs -from [all_inputs]
  report_worst setup outputs -to [all_outputs]
}

# Time hold at the fast corner, each clock of the mode
if {$corner eq "FF"} {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    report_worst hold $clock -path_group $clock
  }
}

close $summary
puts "Paths written to $out_dir"
