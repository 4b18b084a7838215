# Two-carrier top of the timing models

source scripts/check_views_ports.tcl
set corner $env(VIEW_CORNER)
set mode $env(CHECK_MODE)
set out $env(CHECK_VIEWS_DIR)
set views $env(VIEWS_DIR)
set rows [read_port_table $out/ports.tsv]

# Name the carriers' ports
# The top holds u_carrier0 and u_carrier1 and nothing else, so every path is a model arc. Each carrier's ports
# are brought out under its prefix.
set carriers {c0_ c1_}

# Link the two-carrier top
foreach path [list $views/$env(DESIGN).lef $views/$env(DESIGN)_$corner.lib $out/fde_pair.v] {
  if {![file readable $path]} { views_fail "no file at $path" }
}
read_lef $env(TECH_LEF)
foreach lef $env(SC_LEF) { read_lef $lef }
read_lef $views/$env(DESIGN).lef
foreach lib $env(VIEW_LIBS) { read_liberty $lib }
read_liberty $views/$env(DESIGN)_$corner.lib
read_verilog $out/fde_pair.v
link_design fde_pair

# Check the carriers' abstract
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $env(DESIGN) || ![$master isBlock]} { views_fail "[$inst getName] is not a block of $env(DESIGN)" }
  puts [format "Instance %s: %s, %.3f um by %.3f um" [$inst getName] [$master getName] \
    [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}] [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]]
}

# Read the mode's hand-off SDC
set sdc $views/$env(DESIGN)_$mode.sdc
if {$mode eq "measure"} { set sdc $views/$env(DESIGN)_func.sdc }
if {![file readable $sdc]} { views_fail "no hand-off SDC at $sdc" }
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle

# Create the clocks per carrier
# Each carrier's clock pin has a port of its own, and one clock with the hand-off SDC's period covers both ports.
# A port shared by both carriers would load the SDC's driving cell with two clock pins, and the later clock edge
# would make every moved input budget read optimistic.
set periods {}
foreach line $lines {
  if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $line -> name period port]} {
    create_clock -name $name -period $period [lmap prefix $carriers { port_named $prefix$port }]
    dict set periods $name $period
  }
}
foreach clock {clk_core clk_ring} {
  if {![dict exists $periods $clock]} { views_fail "no create_clock for $clock in $sdc" }
}
# The model carries the block's insertion as clock tree path arcs, which only a propagated clock reads.
set_propagated_clock [all_clocks]

# Apply the SDC's derates
# The model's delay arcs hold no derate for variation.
# Without them, each clock-to-output time of the model is that of the flat block divided by the late derate.
# The macros' own derate stays out, since their paths are inside the model.
set derates 0
foreach line $lines {
  if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side value]} {
    set_timing_derate $side $value
    incr derates
  }
}
if {$derates != 2} { views_fail "expected an early and a late derate in $sdc, found $derates" }

# Measure the boundary times
# Both carriers are measured as the flat session measures the block.
if {$mode eq "measure"} {
  foreach prefix $carriers {
    constrain_measured $rows $prefix
    write_boundary $rows $prefix $out/top_measure_${corner}_$prefix.tsv
  }
  exit 0
}

# Read the flat reference arrivals
# A budget of the hand-off SDC counts from the clock's arrival at a register inside the block. The model's arcs
# count from the block's clock pin, so an input's delay grows by that arrival and an output's shrinks by it. An
# input launches, so its latest time takes the late arrival and its earliest the early one; an output's budget
# captures, so its latest time takes the early arrival and its earliest the late one.
set references {}
set handle [open $out/references_${mode}_$corner.tsv]
gets $handle header
while {[gets $handle line] >= 0} {
  lassign [split $line \t] pin clock late early
  dict set references $pin [list $late $early]
}
close $handle

# Apply the SDC's port settings
# Uncertainty, drivers, loads and case analysis go onto the top's ports.
set uncertainty {}
set budgets 0
set moved_clocks {}
foreach line $lines {
  if {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $line -> side value clock]} {
    dict set uncertainty $clock $side $value
    if {[dict exists $periods $clock]} { set_clock_uncertainty $side $value [get_clocks $clock] }
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
    set_case_analysis $value [get_ports $port]
  } elseif {[regexp {^set_driving_cell (.*) \[get_ports \{(\S+)\}\]$} $line -> options port]} {
    if {$port in {test_mode scan_en}} {
      set_driving_cell {*}$options [get_ports $port]
    } else {
      foreach prefix $carriers { set_driving_cell {*}$options [port_named $prefix$port] }
    }
  } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
    foreach prefix $carriers { set_load $value [port_named $prefix$port] }
  }
}

# Move the port budgets
# A budget on clk_qtr becomes one on clk_core over four core periods: clk_qtr is made inside the block from
# clk_core at the 4:1 ratio, its edges are clk_core edges, and the model's arcs count from the clk_core pin.
# Setup is then checked four core periods after the launch and hold at the launch edge, as for clk_qtr, and the
# difference between the two clocks' setup uncertainties is added to the budget.
# The resets' zero input delays only start the block's internal delay limits, so they stay out.
foreach line $lines {
  if {[regexp {^set_input_delay \S+ -clock \[get_clocks \{\S+\}\] -add_delay \[get_ports \{rst_(core|ring)_n\}\]$} $line]} continue
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{(\S+)\}\]$} \
      $line -> command value clock side reference port]} {
    if {[regexp {^set_(input|output)_delay} $line]} { views_fail "unparsed port budget: $line" }
    continue
  }
  if {![dict exists $references $reference]} { views_fail "no arrival measured at $reference" }
  lassign [dict get $references $reference] late early
  if {$command eq "set_input_delay"} {
    set value [expr {$value + ($side eq "max" ? $late : $early)}]
  } else {
    set value [expr {$value - ($side eq "max" ? $early : $late)}]
  }
  set top_clock $clock
  if {$clock eq "clk_qtr"} {
    set top_clock clk_core
    if {$side eq "max"} {
      set value [expr {$value + [dict get $uncertainty clk_qtr -setup] - [dict get $uncertainty clk_core -setup]}]
    }
    dict set moved_clocks $port 1
  } elseif {![dict exists $periods $clock]} {
    views_fail "a budget on $clock, which the top does not have: $line"
  }
  # put a budget of a shared test pin on the top's own port
  if {$port in {test_mode scan_en}} {
    $command $value -clock [get_clocks $top_clock] -$side -add_delay [get_ports $port]
  } else {
    foreach prefix $carriers {
      $command $value -clock [get_clocks $top_clock] -$side -add_delay [port_named $prefix$port]
    }
  }
  incr budgets
}
if {!$budgets} { views_fail "no port budget in $sdc" }
foreach port [dict keys $moved_clocks] {
  foreach prefix $carriers {
    set_multicycle_path -setup -end 4 -to [port_named $prefix$port]
    set_multicycle_path -hold -end 3 -to [port_named $prefix$port]
  }
}
puts "Port budgets moved to the top: $budgets, of which [dict size $moved_clocks] ports from clk_qtr"

# Write each carrier's group slacks
foreach prefix $carriers {
  write_group_slacks $rows $prefix $out/top_${mode}_${corner}_$prefix.tsv
}
