# Flat block view timing

source $env(FLOW_DIR)/common.tcl
source scripts/check_views_ports.tcl
set corner $env(VIEW_CORNER)
set mode $env(CHECK_MODE)
set out $env(CHECK_VIEWS_DIR)
set rows [read_port_table $out/ports.tsv]

# Read the routed block
foreach name {INPUT_ODB FINAL_SPEF} {
  if {![file readable $env($name)]} { views_fail "no file at $env($name)" }
}
read_lef $env(TECH_LEF)
foreach lef $env(SC_LEF) { read_lef $lef }
foreach lef $env(MACRO_LEF) { read_lef $lef }
foreach lib $env(VIEW_LIBS) { read_liberty $lib }
foreach lib $env(MACRO_LIB_FILES) { read_liberty $lib }
read_db $env(INPUT_ODB)
read_spef $env(FINAL_SPEF)
set ::clock_tree_built 1

# Dump the die and pins
if {$mode eq "measure" && $corner eq "SS"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set handle [open $out/db_pins.tsv w]
  puts $handle "name\tuse\tlayer\tx0\ty0\tx1\ty1"
  puts $handle [format "DIE\tdie\t-\t%.4f\t%.4f\t%.4f\t%.4f" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  foreach bterm [$block getBTerms] {
    set use [string tolower [$bterm getSigType]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $handle [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [$bterm getName] $use [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  close $handle
  puts "Database pins written: $out/db_pins.tsv"
}

# Measure the boundary times
# In this mode each port gets a zero delay under the timing model's constraints.
if {$mode eq "measure"} {
  # Set the port budgets aside
  # The budgets count from a reference pin, and an input delay with a reference pin cannot be replaced, so the
  # SDC is read with the port delay commands set aside. Clocks, modes and derates stay as the model saw them.
  rename set_input_delay views_set_input_delay
  rename set_output_delay views_set_output_delay
  proc set_input_delay {args} {}
  proc set_output_delay {args} {}
  set model_ports 1
  source $env(MODEL_SDC)
  rename set_input_delay {}
  rename set_output_delay {}
  rename views_set_input_delay set_input_delay
  rename views_set_output_delay set_output_delay
  set_propagated_clock [all_clocks]
  constrain_measured $rows ""
  write_boundary $rows "" $out/flat_measure_$corner.tsv
  exit 0
}

# Read the mode's hand-off SDC
# The SDC is read as the top level receives it, and the worst slack of each port group is written.
set sdc $env(VIEWS_DIR)/$env(DESIGN)_$mode.sdc
if {![file readable $sdc]} { views_fail "no hand-off SDC at $sdc" }
read_sdc $sdc
write_group_slacks $rows "" $out/flat_${mode}_$corner.tsv

# Measure the reference arrivals
# Each reference pin that the SDC's budgets count from gets the latest and earliest rise of its own clock.
set handle [open $sdc]
set text [read $handle]
close $handle
set references {}
foreach {all clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] -m(?:ax|in) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $pin $clock
}
if {![dict size $references]} { views_fail "no reference pin in $sdc" }
set handle [open $out/references_${mode}_$corner.tsv w]
puts $handle "pin\tclock\tlate_ps\tearly_ps"
dict for {name clock} $references {
  set vertex [lindex [[get_pins [list $name]] vertices] 0]
  set times {}
  foreach side {max min} {
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_clock] || $tag_clock ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
    if {$found eq ""} { views_fail "no $side arrival of $clock at $name" }
    lappend times $found
  }
  puts $handle [format "%s\t%s\t%.3f\t%.3f" $name $clock {*}$times]
}
close $handle
puts "Reference arrivals written: $out/references_${mode}_$corner.tsv"
