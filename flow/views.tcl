# Gallarate-FDE hand-off views of one corner

source $env(FLOW_DIR)/common.tcl
set corner $env(VIEW_CORNER)
set views $env(VIEWS_DIR)
read_lef $env(TECH_LEF)
foreach lef $env(SC_LEF) { read_lef $lef }
foreach lef $env(MACRO_LEF) { read_lef $lef }
foreach lib $env(VIEW_LIBS) { read_liberty $lib }
foreach lib $env(MACRO_LIB_FILES) { read_liberty $lib }
read_db $env(INPUT_ODB)
set block [ord::get_db_block]

# Write the constraints of one mode as read on the routed block
# The port budgets are resolved against this layout's mean clock arrival, so the file names its reference pins.
set ::clock_tree_built 1
if {$env(VIEW_MODE) ne ""} {
  read_sdc $env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $env(FINAL_SPEF)
  write_sdc -digits 3 $views/$env(DESIGN)_$env(VIEW_MODE).sdc
  exit 0
}

# Time the routed block from its own pins
read_sdc $env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $env(FINAL_SPEF)
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name $env(DESIGN)_$corner -cell_name $env(DESIGN) $views/$env(DESIGN)_$corner.lib
file copy -force $env(FINAL_SPEF) $views/$env(DESIGN)_$corner.spef
if {$corner ne "SS"} { exit 0 }

# Write the abstract, netlist and layout
write_abstract_lef -bloat_occupied_layers $views/$env(DESIGN).lef
file copy -force $env(FINAL_NETLIST) $views/$env(DESIGN).v
file copy -force $env(FINAL_GDS) $views/$env(DESIGN).gds

# Write the pin order
# Pins are listed edge by edge, west to east, with their layer and centre in microns.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge [expr {$y > [$die yMax] / 2.0 / $dbu ? "north" : "south"}]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend rows [list $edge $x $y [$bterm getName] [string tolower [$bterm getIoType]] $layer]
}
set pins [open $views/$env(DESIGN)_pins.tsv w]
puts $pins "edge\torder\tpin\tdirection\tlayer\tx_um\ty_um"
foreach edge {north south} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge x y name direction layer
    puts $pins [format "%s\t%d\t%s\t%s\t%s\t%.3f\t%.3f" $edge $order $name $direction $layer $x $y]
    incr order
  }
}
close $pins
puts "Pins written: [llength $rows]"
