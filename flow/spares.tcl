# Gallarate-FDE spare-cell clusters

source $env(FLOW_DIR)/common.tcl
load_stage $env(INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the cluster's cells
# SPARE_CELLS lists master and count pairs. The tie cell that holds every input low comes on top, one for the
# gates and one for the flip-flops.
set cluster_cells {}
foreach {name count} $env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { stage_fail "no spare master $name" }
  for {set i 0} {$i < $count} {incr i} { lappend cluster_cells $master }
}
set tie_master [$db findMaster $env(SPARE_TIE)]
if {$tie_master eq "NULL"} { stage_fail "no tie master $env(SPARE_TIE)" }
set cluster_cells [concat [list $tie_master $tie_master] $cluster_cells]
set rows_per_cluster $env(SPARE_ROWS)

# Split the cells over the cluster's rows, widest first, into rows of about equal width
set row_lists [lrepeat $rows_per_cluster {}]
set row_widths [lrepeat $rows_per_cluster 0]
foreach master [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]}}}} $cluster_cells] {
  set narrowest 0
  for {set r 1} {$r < $rows_per_cluster} {incr r} {
    if {[lindex $row_widths $r] < [lindex $row_widths $narrowest]} { set narrowest $r }
  }
  lset row_lists $narrowest [concat [lindex $row_lists $narrowest] [list $master]]
  lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [$master getWidth]}]
}
set span [tcl::mathfunc::max {*}$row_widths]

# Collect the keep-outs: every macro with its margin, and every cell already fixed
set margin [expr {round($env(SPARE_MACRO_KEEPOUT) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  } elseif {[$inst isFixed]} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
  }
  return 0
}

# Index the rows by their lower edge
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the row that holds x0..x1 at the lower edge y, if any
proc row_holding {y x0 x1} {
  if {![dict exists $::rows_at $y]} { return "" }
  foreach row [dict get $::rows_at $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && $x1 <= [$box xMax]} { return $row }
  }
  return ""
}

# Find a clear place for a cluster near a point
# Places are tried in rings of growing distance along the routing directions, a row height at a time, so the
# cluster lands as close to the point as the macros, taps and other clusters allow.
proc clear_place {x y} {
  set reach [expr {25 * $::dbu}]
  set near {}
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $x - $reach && $bx0 < $x + $reach && $by1 > $y - $reach && $by0 < $y + $reach} { lappend near $box }
  }
  set core_y [$::core yMin]
  set base_row [expr {int(($y - $core_y) / $::row_height)}]
  set start [expr {$x - $::span / 2}]
  set x_step [expr {$::site_width * 5}]
  for {set distance 0} {$distance <= 80} {incr distance} {
    for {set dy [expr {-$distance}]} {$dy <= $distance} {incr dy} {
      set dx_steps [expr {$distance - abs($dy)}]
      set bottom [expr {$core_y + ($base_row + $dy) * $::row_height}]
      set top [expr {$bottom + $::rows_per_cluster * $::row_height}]
      foreach dx [lsort -unique [list [expr {-$dx_steps}] $dx_steps]] {
        set left [expr {$start + $dx * $x_step}]
        set row [row_holding $bottom $left [expr {$left + $::span}]]
        if {$row eq ""} continue
        set origin [[$row getBBox] xMin]
        set left [expr {$origin + (($left - $origin) / $::site_width) * $::site_width}]
        set right [expr {$left + $::span}]
        set fits 1
        for {set r 0} {$r < $::rows_per_cluster} {incr r} {
          if {[row_holding [expr {$bottom + $r * $::row_height}] $left $right] eq ""} { set fits 0; break }
        }
        if {$fits && ![overlaps $near $left $bottom $right $top]} { return [list $left $bottom] }
      }
    }
  }
  return ""
}

# Lay the even grid over the core
set pitch [expr {round($env(SPARE_PITCH) * $dbu)}]
set targets {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend targets [list grid $x $y]
  }
}

# Add clusters among the cells of the units most likely to change
# Each unit gets its clusters at the quartiles of its cells' places after global placement.
foreach {unit count} $env(SPARE_UNITS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} { stage_fail "no cells of unit $unit" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set last [expr {[llength $xs] - 1}]
  set points [list {0.25 0.25} {0.75 0.75} {0.25 0.75} {0.75 0.25} {0.5 0.5}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points [expr {$i % [llength $points]}]] fx fy
    lappend targets [list $unit [lindex $xs [expr {round($fx * $last)}]] [lindex $ys [expr {round($fy * $last)}]]]
  }
}

# Place the clusters
set clusters 0
set skipped 0
set centres {}
set spare_cells 0
set spare_area 0
set report [open $env(SPARE_REPORT) w]
puts $report "cluster\tnear\tx_um\ty_um\tcells"
foreach target $targets {
  lassign $target near x y
  set place [clear_place $x $y]
  if {$place eq ""} {
    incr skipped
    continue
  }
  lassign $place left bottom

  # Drop a grid point that moved out of a macro next to a cluster already placed
  set centre_x [expr {$left + $span / 2}]
  set centre_y [expr {$bottom + $rows_per_cluster * $row_height / 2}]
  set covered 0
  foreach centre $centres {
    if {abs([lindex $centre 0] - $centre_x) + abs([lindex $centre 1] - $centre_y) < $pitch / 2} { set covered 1 }
  }
  if {$near eq "grid" && $covered} {
    incr skipped
    continue
  }
  lappend centres [list $centre_x $centre_y]
  set name "spare_$clusters"
  set tie_gates [odb::dbNet_create $block "${name}_tie_gates"]
  set tie_flops [odb::dbNet_create $block "${name}_tie_flops"]
  set ties 0
  set count 0
  for {set r 0} {$r < $rows_per_cluster} {incr r} {
    set row_y [expr {$bottom + $r * $row_height}]
    set row [row_holding $row_y $left [expr {$left + $span}]]
    set x_at $left
    foreach master [lindex $row_lists $r] {
      set cell_name [format "%s_%s_%d" $name [regsub {_ASAP7_75t_.*} [$master getName] ""] $count]
      set inst [odb::dbInst_create $block $master $cell_name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x_at $row_y
      $inst setPlacementStatus FIRM
      set x_at [expr {$x_at + [$master getWidth]}]
      incr count
      # Tie the inputs low, the flip-flops' clock included, and leave the outputs open
      if {$master eq $tie_master} {
        [$inst findITerm L] connect [expr {$ties == 0 ? $tie_gates : $tie_flops}]
        incr ties
        continue
      }
      set tie_net [expr {[$master isSequential] ? $tie_flops : $tie_gates}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { [$inst findITerm [$mterm getName]] connect $tie_net }
      }
    }
  }
  lappend blocked [list $left $bottom [expr {$left + $span}] [expr {$bottom + $rows_per_cluster * $row_height}]]
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%d" $name $near [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] $count]
  incr clusters
  incr spare_cells $count
}
close $report
global_connect

# Keep repair and the router from the spares
# The gates and the tie nets are kept as they are. The flip-flops stay free of the mark, because a marked
# flip-flop stops the clock tree builder, and their tied clock pins make them no sink of any tree.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  if {![[$inst getMaster] isSequential]} { set_dont_touch [get_cells [$inst getName]] }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}

# Report the spares
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Spare clusters: %d placed, %d grid points left empty inside macros" $clusters $skipped]
puts [format "Spare cells: %d, %.1f um2, %.2f%% of standard-cell area" $spare_cells $spare_area \
  [expr {100.0 * $spare_area / $cell_area}]]
if {$clusters == 0} { stage_fail "no spare cluster placed" }

write_db $env(OUTPUT_ODB)
