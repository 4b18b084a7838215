# Gallarate-FDE clock tree

source $env(FLOW_DIR)/common.tcl
load_stage $env(INPUT_ODB)
set_thread_count $env(THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Place the divider gates at the root
# Both gates stand side by side at the die centre, where the trunk from the clk_core pin ends, and are sized up
# so that each drives the root buffer of its own branch with a sharp edge.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set divider_gates {}
foreach pattern {*u_half_gate?u_icg *u_qtr_gate?u_icg} {
  set found {}
  foreach inst [$block getInsts] { if {[string match $pattern [$inst getName]]} { lappend found $inst } }
  if {[llength $found] != 1} { stage_fail "expected one divider gate $pattern, found [llength $found]" }
  lappend divider_gates [lindex $found 0]
}
set gate_master [$db findMaster $env(CTS_DIVIDER_GATE)]
if {$gate_master eq "NULL"} { stage_fail "no cell $env(CTS_DIVIDER_GATE)" }
set offset 0
foreach gate $divider_gates {
  $gate swapMaster $gate_master
  $gate setLocation [expr {$centre_x + $offset}] $centre_y
  $gate setPlacementStatus PLACED
  set offset [expr {$offset + [$gate_master getWidth] + 2 * round(0.054 * $dbu)}]
  puts "Divider gate [$gate getName] $env(CTS_DIVIDER_GATE) at the root"
}
detailed_placement
estimate_parasitics -placement

# Take the SRAM clock pins off the tree
# The builder would put the eight macros on a tree of their own, clocked well apart from the registers that
# exchange data with them. They are joined to the register tree once it is built.
set core_net [$block findNet clk_core]
set macro_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
}
foreach iterm $macro_pins { $iterm disconnect }
puts "Macro clock pins taken off clk_core: [llength $macro_pins]"

# Note the registers on the ungated core tree
set free_registers {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend free_registers $inst }
}

# Merge the divided clocks into clk_core for the build
# With the generated clocks gone, the divider gates are clock gates inside the clk_core tree, and the builder
# balances their branches against the ungated sinks instead of building each divided clock from its gate alone.
delete_generated_clock [get_clocks {clk_half clk_qtr}]

# Build the trees
set_dont_use $env(LAYOUT_DONT_USE)
clock_tree_synthesis -root_buf $env(CTS_ROOT_BUFFER) -buf_list $env(CTS_BUFFERS) -max_skew $env(CTS_MAX_SKEW) \
  -no_gate_clones

# Join the SRAM clock pins to the register tree
# Each macro gets a leaf buffer of its own beside its clock pin, of the cell that drives the nearest ungated
# register, fed from that leaf buffer's input net. The macro is then one leaf level down like the registers that
# read and write it, and no register leaf carries its pin and wire.
set added 0
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach register $free_registers {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} { set best $register; set best_distance $distance }
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_driver ""
  foreach leaf_iterm [$leaf getITerms] { if {[$leaf_iterm isOutputSignal]} { set leaf_driver [$leaf_iterm getInst] } }
  if {$leaf_driver eq ""} { stage_fail "leaf net [$leaf getName] has no driver" }
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_macro_$added"]
  set net [odb::dbNet_create $block "clknet_macro_$added"]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "Macro %s clocked by %s from %s, the input net of %s" [$inst getName] [$buffer getName] \
    [$parent getName] [$leaf_driver getName]]
  incr added
}

# Legalize the tree
detailed_placement
check_placement -verbose
global_connect

# Report the trees
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_db $env(OUTPUT_ODB)
write_def $env(OUTPUT_DEF)
write_verilog -remove_cells $env(NETLIST_REMOVE_CELLS) $env(OUTPUT_NETLIST)
