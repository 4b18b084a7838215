# Gallarate-FDE detailed placement

source $env(FLOW_DIR)/common.tcl
load_stage $env(INPUT_ODB)
set_thread_count $env(THREADS)
set block [ord::get_db_block]

# Check macros
# Every macro must lie inside the core, on the manufacturing grid and clear of the others.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stage_fail "macro [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { stage_fail "macro [$inst getName] is not fixed" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { stage_fail "macro [$inst getName] is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      stage_fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Buffer the signal ports
# Every switching port must meet a buffer alone, so a port whose net reaches logic or a register gets one of
# its own beside the pin. The clock ports are left to the tree, and the buffers are kept from later repair.
set port_buffer [[ord::get_db] findMaster $env(PORT_BUFFER)]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_ring}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {[llength [$net getITerms]] != 1} { set bare 1 }
  if {!$bare} continue
  # Keep the port on its own net and move the cells to a new one, because a net named like a port but not
  # on it reads as the port in a flattened netlist.
  set name [regsub -all {[][]} [$bterm getName] _]
  set inner_net [odb::dbNet_create $block "port_${name}_inner"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$port_buffer getWidth]))}] \
    [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$port_buffer getHeight]))}]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  set_dont_touch [get_cells [$buffer getName]]
  incr buffered
}
puts "Port buffers added: $buffered"
global_connect

# Repair slew, load and fanout
# This also builds the buffer tree of scan_en.
estimate_parasitics -placement
set_dont_use $env(LAYOUT_DONT_USE)
repair_design

# Repair setup
# Placement alone leaves a few tens of ps on the longest products, which sizing and buffering recover before
# the clock tree is built.
repair_timing -setup -setup_margin $env(SETUP_MARGIN)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect supplies of new cells
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

# Check constraints
# An endpoint without a check, or an SDC line that named nothing, stops the flow. A register whose clock pin is
# tied to a constant, as a spare flip-flop's is, counts as clocked.
estimate_parasitics -placement
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
puts $text
set tied 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)/CLK$} $line -> name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [set net [[$inst findITerm CLK] getNet]] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { incr tied }
  }
}
set unclocked 0
regexp {([0-9]+) unclocked} $text -> unclocked
if {$unclocked > $tied || [regexp {[1-9][0-9]* unconstrained endpoint|not connected|combinational loop} $text]} {
  stage_fail "constraints leave paths unchecked"
}
puts "Clock pins tied to a constant: $tied"

# Report area and threshold flavours
report_design_area
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
dict for {flavour count} $flavours {
  puts [format "Flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# Report timing
report_checks -path_delay max -group_path_count 3 -format end
foreach clock {clk_core clk_half clk_qtr clk_ring} {
  set wns ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]] {
    set slack [get_property $path slack]
    if {$wns eq "" || $slack < $wns} { set wns $slack }
  }
  set tns 0.0
  set failing [find_timing_paths -path_delay max -group_path_count 100000 -to [get_clocks $clock] -slack_max 0]
  foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
  puts [format "Setup %-9s WNS %8.1f ps  TNS %10.1f ps  failing %d" $clock $wns $tns [llength $failing]]
}
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

write_db $env(OUTPUT_ODB)
write_def $env(OUTPUT_DEF)
write_verilog -remove_cells $env(NETLIST_REMOVE_CELLS) $env(OUTPUT_NETLIST)
