# Gallarate-FDE floorplan and scan check

# Read the placed design
foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(MACRO_LEF)] { read_lef $lef }
read_def $env(CHECK_DEF)

# Apply the edit of a bad case
if {[info exists env(CHECK_EDIT)] && $env(CHECK_EDIT) ne ""} {
  puts "Applying $env(CHECK_EDIT)"
  source $env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Print and count one check
proc check {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {value} { expr {$value / $::dbu} }

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
check [expr {abs($core_width / $core_height - $env(CORE_ASPECT)) < 0.01}] \
  [format "core %.2f x %.2f um is %.3f:1, long edge north" $core_width $core_height [expr {$core_width / $core_height}]]
if {$env(CORE_WIDTH) ne ""} {
  check [expr {abs($core_width - $env(CORE_WIDTH)) < 0.01 && abs($core_height - $env(CORE_HEIGHT)) < 0.01}] \
    "core matches the frozen outline $env(CORE_WIDTH) x $env(CORE_HEIGHT) um"
}

# Check utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check [expr {$utilization >= $env(CORE_UTILIZATION) - 1.0 && $utilization <= $env(CHECK_UTILIZATION_MAX)}] \
  [format "utilization %.1f%% between %s%% and %s%%" $utilization [expr {$env(CORE_UTILIZATION) - 1}] $env(CHECK_UTILIZATION_MAX)]

# Check the macro row
# Each pair stands west to east as listed, the west one mirrored, so that both pin edges face the channel.
set row_y [$core yMin]
set expected_x [$core xMin]
set index 0
set channels {}
foreach {west east} $env(MACRO_PAIRS) {
  foreach name [list $west $east] orient {MY R0} {
    set inst ""
    foreach macro $macros { if {[string match "*${name}?u_macro" [$macro getName]]} { set inst $macro } }
    if {$inst eq ""} {
      check 0 "macro $name exists"
      continue
    }
    set box [$inst getBBox]
    check [expr {[$inst getOrient] eq $orient}] "macro $name is $orient"
    check [expr {abs([$box yMin] - $row_y) < 0.1 * $dbu}] "macro $name stands on the south edge"
    if {$orient eq "MY"} {
      check [expr {abs([$box xMin] - $expected_x) < 0.1 * $dbu}] [format "macro %s at x = %.2f um" $name [um [$box xMin]]]
      set channel_west [$box xMax]
    } else {
      set channel_width [um [expr {[$box xMin] - $channel_west}]]
      check [expr {abs($channel_width - $env(MACRO_CHANNEL)) < 0.1}] [format "channel before %s is %.2f um" $name $channel_width]
      lappend channels [list $channel_west [$box xMin] [$box yMax]]
    }
    set expected_x [$box xMax]
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name is fixed"
  }
}
set macro_row_east $expected_x

# Check keep-outs and channel rows
# No cell may overlap a macro, and the channels need rows up to the pin edges with a tap in each.
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] && [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "no cell overlaps a macro ($overlaps found)"

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set site [expr {0.054 * $dbu}]
foreach channel $channels {
  lassign $channel west east top
  set rows 0
  set bare 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box xMin] - $west) > $site || abs([$box xMax] - $east) > $site || [$box yMax] > $top} continue
    incr rows
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
      foreach x [dict get $taps_by_row [$box yMin]] { if {$x >= [$box xMin] && $x < [$box xMax]} { set tapped 1 } }
    }
    if {!$tapped} { incr bare }
  }
  set expected_rows [expr {int(($top - $row_y) / (0.27 * $dbu))}]
  check [expr {$rows >= $expected_rows && $bare == 0}] \
    [format "channel at x = %.2f um has %d full-width rows, %d without a tap" [um $west] $rows $bare]
}

# Check pin sides and order
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { return "" }
  foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { return $box } }
  return ""
}
proc bus {prefix controls width} {
  set pins $controls
  for {set bit 0} {$bit < $width} {incr bit} { lappend pins "${prefix}\[$bit\]" }
  return $pins
}
set north [concat [bus fbin_data {fbin_valid fbin_sob fbin_sof} 48] [bus eqbin_data {eqbin_valid eqbin_sob} 56] \
  [bus tsym_data {tsym_valid tsym_sob} 56] [bus llr_data {llr_credit llr_valid llr_sof} 80]]
set south [concat {clk_core clk_ring prof_valid prof_phase} [bus prof_data {} 16] [bus ring_in_data ring_in_valid 8] \
  [bus ring_out_data ring_out_valid 8] {rst_core_n rst_ring_n test_mode scan_en} [bus scan_in {} 8] [bus scan_out {} 8]]
foreach {edge pins} [list north $north south $south] {
  set wrong_side 0
  set out_of_order 0
  set above_m7 0
  set last_x -1
  foreach name $pins {
    set box [pin_box $block $name]
    if {$box eq ""} { incr wrong_side; continue }
    set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    if {[$box yMin] > $y || [$box yMax] < $y} { incr wrong_side }
    if {[$box xMin] <= $last_x} { incr out_of_order }
    if {[[$box getTechLayer] getRoutingLevel] > 7} { incr above_m7 }
    set last_x [$box xMin]
  }
  check [expr {$wrong_side == 0}] "[llength $pins] $edge pins on the $edge edge ($wrong_side elsewhere)"
  check [expr {$out_of_order == 0}] "$edge pins in order from west to east ($out_of_order out of order)"
  check [expr {$above_m7 == 0}] "$edge pins on M7 or below"
}
set first_south [pin_box $block [lindex $south 0]]
check [expr {$first_south ne "" && [$first_south xMin] >= $macro_row_east}] "south pins east of the macro row"
check [expr {[llength [$block getBTerms]] == [llength $north] + [llength $south] + 2}] \
  "ports are the interface's and the two supplies ([llength [$block getBTerms]])"

# Check routing layers
# Signals may use M1 to M7, and the supplies reach their pins on the M8 and M9 mesh.
check [expr {$env(MAX_ROUTING_LAYER) eq "M7"}] "signal routing ends at $env(MAX_ROUTING_LAYER)"
foreach supply {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] } }
  }
  check [expr {"M8" in $layers && "M9" in $layers}] "$supply pins on M8 and M9"
}

# Check scan chains
proc is_buffer {inst} { regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] }

# Walk each chain from scan_in through the scan inputs, passing buffers that repair put in on the way.
proc scan_successors {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 16} { return $found }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $inst]} {
      set found [concat $found [scan_successors [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    }
  }
  return $found
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {A CLK} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL"} { set next [$input getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

# Spare flip-flops stay off the chains, and the spare check below holds them to that.
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] [clock_port $inst] }
}
set plain_flops 0
foreach inst [$block getInsts] { if {[string match DFF* [[$inst getMaster] getName]]} { incr plain_flops } }
check [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops plain)"

set visited [dict create]
for {set chain 0} {$chain < $env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set problem ""
  set ends_at_port 0
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set problem "branches or stops after [expr {$last eq {} ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ends_at_port [expr {$object eq "scan_out\[$chain\]"}]
      break
    }
    if {[dict exists $visited [$object getName]]} { set problem "meets [$object getName] twice"; break }
    dict set visited [$object getName] $chain
    incr length
    lappend clocks [dict get $scan_flops [$object getName]]
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  set expected [expr {$chain == $env(SCAN_CHAINS) - 1 ? "clk_ring" : "clk_core"}]
  set clocks [lsort -unique $clocks]
  check [expr {$problem eq "" && $ends_at_port && $length > 0}] "chain $chain runs from scan_in to scan_out through $length flops $problem"
  check [expr {$clocks eq $expected}] "chain $chain holds only $expected flops ($clocks)"

  # A last flop that samples another clock or a reset port is a synchronizer's first stage.
  if {$last ne ""} {
    set source_net [[$last findITerm D] getNet]
    set first_stage 0
    foreach bterm [$source_net getBTerms] { if {[string match rst_* [$bterm getName]]} { set first_stage 1 } }
    foreach iterm [$source_net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        if {[dict get $scan_flops [[$iterm getInst] getName]] ne [dict get $scan_flops [$last getName]]} { set first_stage 1 }
      }
    }
    check [expr {!$first_stage}] "chain $chain ends on [$last getName], no synchronizer first stage"
  }
}
check [expr {[dict size $visited] == [dict size $scan_flops]}] \
  "chains hold [dict size $visited] of [dict size $scan_flops] scan flops"

# Check the scan enable tree
# Repair builds the scan_en tree from buffers and inverter pairs, so every scan enable must see an even number
# of inverters back to the port.
set unreached 0
foreach name [dict keys $scan_flops] {
  set net [[[$block findInst $name] findITerm SE] getNet]
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        if {[string match *INV* [[[$iterm getInst] getMaster] getName]]} { incr inversions }
      }
    }
    set net $next
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en" || $inversions % 2} { incr unreached }
}
check [expr {$unreached == 0}] "scan_en reaches every scan enable through its buffer tree ($unreached not)"

# Check the spare clusters
# Each cluster must hold the stated cells, fixed, with every input tied low by the cluster's own tie cells and
# every output open, so that no spare sits on a chain, a clock or a function net. Every standard cell must lie
# within the stated reach of a cluster, measured between centres along the routing directions.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} { dict lappend spares $cluster $inst }
}
if {![info exists env(CHECK_SPARE_CLUSTERS)] || $env(CHECK_SPARE_CLUSTERS) eq ""} {
  check [expr {[dict size $spares] == 0}] "no spare cells in a layout without spares ([dict size $spares] clusters)"
} else {
  check [expr {[dict size $spares] == $env(CHECK_SPARE_CLUSTERS)}] \
    "[dict size $spares] spare clusters, $env(CHECK_SPARE_CLUSTERS) expected"
  set mix [dict create $env(SPARE_TIE) 2]
  foreach {name count} $env(SPARE_CELLS) { dict incr mix $name $count }
  set mix [lsort -stride 2 $mix]
  set wrong_mix 0
  set untied 0
  set loaded 0
  set unfixed 0
  set centres {}

  # Spares that an ECO took into use are counted apart
  # They must be the ones that the ECO's list names, each with every input off the tie nets and its output driving
  # a load. They still count as cells of their cluster for the mix and the reach, and the tie and open checks below
  # cover the spares that stay free.
  set used [dict create]
  if {[info exists env(CHECK_SPARES_USED)] && $env(CHECK_SPARES_USED) ne ""} {
    set listing [open $env(CHECK_SPARES_USED)]
    gets $listing
    while {[gets $listing line] >= 0} { dict set used [lindex [split $line \t] 2] 0 }
    close $listing
    if {![dict size $used]} { check 0 "the ECO's list $env(CHECK_SPARES_USED) names no spare" }
  }
  set used_bad 0
  dict for {cluster insts} $spares {
    set have [dict create]
    set x0 ""
    foreach inst $insts {
      set master [$inst getMaster]
      dict incr have [$master getName]
      set box [$inst getBBox]
      if {$x0 eq ""} { lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1 }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr unfixed }
      if {[dict exists $used [$inst getName]]} {
        dict set used [$inst getName] 1
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} continue
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            incr used_bad
          } elseif {[$iterm isInputSignal] && [string match spare_*_tie_* [$net getName]]} {
            incr used_bad
          } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
            incr used_bad
          }
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          set tied [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
          if {$tied} {
            foreach other [$net getITerms] {
              set other_inst [$other getInst]
              if {![string match "${cluster}_*" [$other_inst getName]]} { set tied 0 }
              if {[$other isOutputSignal] && ![string match TIELO* [[$other_inst getMaster] getName]]} { set tied 0 }
            }
          }
          if {!$tied} { incr untied }
        } elseif {[$iterm isOutputSignal] && ![string match TIE* [$master getName]]} {
          if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { incr loaded }
        }
      }
    }
    if {[lsort -stride 2 $have] ne $mix} { incr wrong_mix }
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  check [expr {$wrong_mix == 0}] "every spare cluster holds [dict size $mix] kinds of cell as stated ($wrong_mix differ)"
  check [expr {$unfixed == 0}] "every spare cell is fixed ($unfixed not)"
  if {[dict size $used]} {
    set missing [llength [lsearch -all [dict values $used] 0]]
    check [expr {$missing == 0 && $used_bad == 0}] \
      "[dict size $used] spares in use as the ECO lists them, joined to the fix ($missing not in the layout, $used_bad pins left tied or open)"
  }
  check [expr {$untied == 0}] "every spare input is tied low inside its cluster, off every chain and clock ($untied not)"
  check [expr {$loaded == 0}] "every spare output is open ($loaded drive a net)"

  set farthest 0
  set farthest_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
  check [expr {[um $farthest] <= $env(CHECK_SPARE_REACH)}] \
    [format "every standard cell within %s um of a spare cluster (farthest %.1f um, %s)" $env(CHECK_SPARE_REACH) [um $farthest] $farthest_cell]
}

# Report the result
if {$failures} {
  puts "Floorplan and scan check: $failures failed"
  exit 1
}
puts "Floorplan and scan check: all passed"
