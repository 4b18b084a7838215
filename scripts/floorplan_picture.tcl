# Gallarate-FDE floorplan picture

foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(MACRO_LEF)] { read_lef $lef }
read_def $env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} { expr {$value / $::dbu} }

# Name the groups
# Each group has a highlight group of the viewer, whose colours are fixed, and the same colour for its legend text.
set groups {u_eq u_wu u_pl u_dm u_hp u_ring clock}
set highlight {u_eq 3 u_wu 1 u_pl 2 u_dm 0 u_hp 8 u_ring 11 clock 4}
set colour {u_eq #ff00ff u_wu #ffff00 u_pl #00ffff u_dm #00ff00 u_hp #ffa500 u_ring #00a0a0 clock #ff0000}
set legend {
  u_eq "u_eq  equalizer lanes"
  u_wu "u_wu  weight unit"
  u_pl "u_pl  phase loop"
  u_dm "u_dm  demapper"
  u_hp "u_hp  header and profile"
  u_ring "u_ring  register ring"
  clock "u_clk, u_rst, clock tree"
}

# Label cells by name
# Registers, clock gates and macros keep their RTL path, so the first level names their unit.
puts "Labelling cells by name"
array set label {}
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* [$master getType]]} {
    lappend cells $inst
  }
  set top [lindex [split [$inst getName] .] 0]
  if {[string match spare_* $top]} {
    set label($inst) spare
  } elseif {$top in {u_clk u_rst}} {
    set label($inst) clock
  } elseif {$top in $groups} {
    set label($inst) $top
  }
}
puts "[array size label] of [llength $cells] cells and macros named"

# Add the spare clusters where the layout has them
set clusters [dict create]
foreach inst $cells {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster $inst }
}
if {[dict size $clusters]} {
  lappend groups spare
  dict set highlight spare 6
  dict set colour spare #ffffff
  dict set legend spare "o  spare clusters ([dict size $clusters])"
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Set apart clock tree, port and scan enable cells
# A cell that drives a clock net belongs to the tree. A cell on a port net is the port buffer. The scan enable
# fans out through a buffer tree to every unit, so it is followed from its port and kept out of the units.
set port_buffers 0
foreach inst $cells {
  if {[info exists label($inst)]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set label($inst) clock }
  }
  if {[info exists label($inst)]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} { set label($inst) rest }
  }
  if {[info exists label($inst)]} { incr port_buffers }
}
set scan_nets [list [[$block findBTerm scan_en] getNet]]
set scan_tree 0
while {[llength $scan_nets]} {
  set net [lindex $scan_nets 0]
  set scan_nets [lrange $scan_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ([info exists label($inst)] && $label($inst) ne "rest")} continue
    set outputs {}
    foreach pin [$inst getITerms] { if {[$pin isOutputSignal]} { lappend outputs $pin } }
    if {[llength $outputs] != 1} continue
    set output_net [[lindex $outputs 0] getNet]
    if {$output_net eq "NULL" || [info exists seen($output_net)]} continue
    set seen($output_net) 1
    set label($inst) rest
    lappend scan_nets $output_net
    incr scan_tree
  }
}
puts "Port buffers: $port_buffers, scan enable tree: $scan_tree cells"

# Label the other cells by the cells they feed
# Working back from every labelled cell one level at a time, an unlabelled driver takes the unit that most of its
# labelled loads at that level belong to. Clock pins and clock nets are not followed.
puts "Labelling logic and repair buffers by their loads"
set frontier [array names label]
set level 0
while {[llength $frontier]} {
  array unset votes
  foreach inst $frontier {
    set unit $label($inst)
    if {$unit eq "rest"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {![info exists driver($net)]} { set driver($net) [net_driver $net] }
      set source $driver($net)
      if {$source eq "" || [info exists label($source)]} continue
      dict incr votes($source) $unit
    }
  }
  set frontier {}
  foreach source [array names votes] {
    set best ""
    set best_count 0
    foreach unit $groups {
      if {[dict exists $votes($source) $unit] && [dict get $votes($source) $unit] > $best_count} {
        set best $unit
        set best_count [dict get $votes($source) $unit]
      }
    }
    set label($source) $best
    lappend frontier $source
  }
  incr level
}
set unlabelled 0
foreach inst $cells { if {![info exists label($inst)]} { incr unlabelled } }
puts "Labelled in $level levels, $unlabelled cells reach no unit"

# Measure each group
# The centroid is weighted by cell area. The box holds the middle 90% of the cell centres in x and in y.
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
set table [list [format "%-7s %7s %8s %17s %15s %15s" \
  group cells "area um2" "centroid x, y" "x 5% to 95%" "y 5% to 95%"]]
foreach group [concat $groups rest] {
  set count 0
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set xs {}
  set ys {}
  foreach inst $cells {
    set unit [expr {[info exists label($inst)] ? $label($inst) : "rest"}]
    if {$unit ne $group} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set cell_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    incr count
    set area [expr {$area + $cell_area}]
    set sum_x [expr {$sum_x + $cell_area * $x}]
    set sum_y [expr {$sum_y + $cell_area * $y}]
    lappend xs $x
    lappend ys $y
  }
  if {!$count} { error "group $group has no cells" }
  set centroid($group) [list [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
  lappend table [format "%-7s %7d %8.0f %8.1f, %6.1f %6.1f to %5.1f %6.1f to %5.1f" $group $count $area \
    {*}$centroid($group) [percentile $xs 0.05] [percentile $xs 0.95] [percentile $ys 0.05] [percentile $ys 0.95]]
}

# Measure the macros from west to east
set rows {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend rows [list [um [$box xMin]] [format "Macro %-26s x %5.1f to %5.1f, y %4.1f to %4.1f, %s" [$inst getName] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] [$inst getOrient]]]
}
foreach row [lsort -real -index 0 $rows] { lappend table [lindex $row 1] }

# Measure register groups
# These registers show where the ports, the lanes and the ring's own parts of a unit went.
foreach pattern {u_eq.in_data* u_eq.eqbin_data* u_eq.u_lane_even.* u_eq.u_lane_odd.* u_eq.near_even*
    u_eq.near_odd* u_ring.u_node.* u_ring.u_regs.* u_hp.prof_word* u_dm.u_fifo.*} {
  set xs {}
  set ys {}
  foreach inst $cells {
    if {![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  if {![llength $xs]} { error "no registers match $pattern" }
  lappend table [format "Registers %-18s %5d centred at %5.1f, %5.1f" $pattern [llength $xs] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Measure the divider gates
# Each gate is reported with the centroid of the registers that its branch of the tree reaches.
set dividers {}
foreach pattern {*u_half_gate?u_icg *u_qtr_gate?u_icg} {
  set gate ""
  foreach inst $cells { if {[string match $pattern [$inst getName]]} { set gate $inst } }
  if {$gate eq ""} { error "no divider gate $pattern" }
  set nets {}
  foreach iterm [$gate getITerms] { if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] } }
  set sinks 0
  set sum_x 0.0
  set sum_y 0.0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
        incr sinks
      } else {
        foreach pin [$inst getITerms] { if {[$pin isOutputSignal]} { lappend nets [$pin getNet] } }
      }
    }
  }
  set box [$gate getBBox]
  set gate_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set gate_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  lappend dividers [list [$gate getName] $gate_x $gate_y]
  lappend table [format "Divider gate %s at %.1f, %.1f, its %d registers centred at %.1f, %.1f" [$gate getName] \
    $gate_x $gate_y $sinks [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
}

# Measure the pin groups
# A group is every port whose name starts with one of its prefixes.
proc pin_span {block prefixes} {
  set xs {}
  foreach bterm [$block getBTerms] {
    foreach prefix $prefixes {
      if {[string match ${prefix}* [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      }
    }
  }
  if {![llength $xs]} { error "no pins named $prefixes" }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
set north_pins {fbin fbin_ eqbin eqbin_ tsym tsym_ llr llr_}
set south_pins {clk_core clk_core prof prof_ ring ring_ "reset, test, scan" {rst_ test_ scan_}}
foreach {name prefixes} [concat $north_pins $south_pins] {
  set span($name) [pin_span $block $prefixes]
  lappend table [format "Pins %-18s x %.1f to %.1f" $name {*}$span($name)]
}

# Write the table
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
lappend table [format "Die %.3f x %.3f um, centre %.1f, %.1f" $die_width $die_height $centre_x $centre_y]
set file [open $env(PICTURE_TABLE) w]
puts $file "Floorplan of $env(PICTURE_DEF)"
puts $file [join $table \n]
close $file
puts [join $table \n]

# Draw the picture
# The viewer's highlight and label commands work only inside its own session.
puts "Drawing $env(PICTURE)"
file delete $env(PICTURE)
set top_margin 9.0
set bottom_margin 37.0
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/names" visible false

  # Colour the cells
  foreach inst $cells {
    if {[info exists label($inst)] && $label($inst) ne "rest"} {
      gui::highlight_inst [$inst getName] [dict get $highlight $label($inst)]
    }
  }

  # Name the macros
  foreach inst $macros {
    gui::highlight_inst [$inst getName] [dict get $highlight $label($inst)]
    set box [$inst getBBox]
    lassign [split [$inst getName] .] unit name
    set words [lrange [split $name _] 1 end]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set y [expr {$y + 2.5 * ([llength $words] - 1)}]
    foreach word $words {
      add_label -position [list $x $y] -color white -size 11 $word
      set y [expr {$y - 5.0}]
    }
  }

  # Mark the spare clusters
  dict for {cluster insts} $clusters {
    set box [[lindex $insts 0] getBBox]
    add_label -position [list [um [$box xMin]] [um [$box yMin]]] -anchor "center" -color white -size 10 o
  }

  # Mark the divider gates and the die centre
  add_label -position [list $centre_x $centre_y] -color white -size 16 +
  add_label -position [list [expr {$centre_x + 1.5}] [expr {$centre_y + 1.5}]] -anchor "bottom left" -color white \
    -size 12 "die centre"
  foreach divider $dividers {
    lassign $divider name x y
    add_label -position [list $x $y] -color white -size 16 x
    add_label -position [list [expr {$x + 1.5}] [expr {$y + 1.5}]] -anchor "bottom left" -color white -size 12 \
      [expr {[string match *half* $name] ? "clk_half gate" : "clk_qtr gate"}]
  }

  # Name the pin groups
  foreach {name prefixes} $north_pins {
    lassign $span($name) west east
    gui::add_ruler $west [expr {$die_height + 2}] $east [expr {$die_height + 2}] $name
  }
  foreach {name prefixes} $south_pins {
    lassign $span($name) west east
    if {$west == $east} {
      add_label -position [list [expr {$west + 1}] -2] -anchor "top right" -color white -size 11 $name
    } else {
      add_label -position [list [expr {($west + $east) / 2}] -2] -anchor "top center" -color white -size 11 $name
    }
  }

  # Draw the legend
  set x 2.0
  set y -10.0
  foreach group $groups {
    add_label -position [list $x $y] -anchor "left center" -color [dict get $colour $group] -size 12 \
      [dict get $legend $group]
    set y [expr {$y - 4.5}]
    if {$y < -25} {
      set x [expr {$x + 65}]
      set y -10.0
    }
  }
  add_label -position [list $x $y] -anchor "left center" -color #b0b0b0 -size 12 "port buffers, scan enable tree"
  add_label -position [list 2 -30] -anchor "left center" -color #b0b0b0 -size 10 \
    "Logic, repair and hold buffers, whose names carry no unit, take the unit of the cells that they feed."
  add_label -position [list 2 -33.5] -anchor "left center" -color #b0b0b0 -size 10 \
    "Macros take the colour of their unit. Fill is hidden. The rulers give the span of each north pin group in um."

  save_image -resolution $env(PICTURE_RESOLUTION) -area [list -2 [expr {-$bottom_margin}] [expr {$die_width + 2}] \
    [expr {$die_height + $top_margin}]] [file normalize $env(PICTURE)]
} false
if {![file exists $env(PICTURE)]} { error "no picture written" }
puts "Wrote $env(PICTURE)"
