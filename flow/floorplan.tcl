# Gallarate-FDE floorplan

source $env(FLOW_DIR)/common.tcl
read_views
read_verilog $env(NETLIST)
link_design $env(DESIGN)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core
# The core is a 1.6:1 rectangle at 53% utilization of cells and macros. Once the outline is frozen, CORE_WIDTH and
# CORE_HEIGHT hold it, and the netlist's area is only reported against it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {$env(CORE_UTILIZATION) / 100.0}]
set needed [expr {($cell_area + $macro_area) / $utilization}]
puts [format "Cell area %.1f um2, macro area %.1f um2, core area at %.0f%% %.1f um2" \
  $cell_area $macro_area $env(CORE_UTILIZATION) $needed]

set site_width 0.054
set row_height 0.27
set derived_width [expr {$site_width * round(sqrt($env(CORE_ASPECT) * $needed) / $site_width)}]
set derived_height [expr {$row_height * round($derived_width / $env(CORE_ASPECT) / $row_height)}]
puts [format "Core for %.0f%%: %.3f x %.3f um" $env(CORE_UTILIZATION) $derived_width $derived_height]
if {$env(CORE_WIDTH) ne "" && $env(CORE_HEIGHT) ne ""} {
  set core_width $env(CORE_WIDTH)
  set core_height $env(CORE_HEIGHT)
} else {
  set core_width $derived_width
  set core_height $derived_height
}
puts [format "Core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die and rows
set margin $env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place macros
# The macros stand in one row on the south edge, from the west corner. Each pair is mirrored so that both pin
# edges face one channel between them, and the pairs abut back to back.
proc find_macro {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}?u_macro" [$inst getName]]} { return $inst }
  }
  error "no macro named $name"
}
# A channel row's rails end at the first site edge inside the channel. Where that lies less than the M1 spacing
# and a little (20 nm) from the macro's pin edge, the rails come too close to the macro's obstruction, so each channel is
# widened by up to one site until both its own edges and the next pair's channel edge are that far clear.
# The pairs still abut, since a gap between two macros breaks the M4 spacing of their obstructions.
set site_dbu [expr {round($site_width * $dbu)}]
set clearance [expr {round(0.020 * $dbu)}]
set origin [expr {round($margin * $dbu)}]
proc edge_clear {gap clearance} { expr {$gap >= $clearance} }
proc ahead_gap {edge origin site_dbu} { expr {($site_dbu - ($edge - $origin) % $site_dbu) % $site_dbu} }
proc behind_gap {edge origin site_dbu} { expr {($edge - $origin) % $site_dbu} }
set pairs [lmap {west east} $env(MACRO_PAIRS) { list [find_macro $block $west] [find_macro $block $east] }]
set macro_x $origin
set macro_y $margin
for {set index 0} {$index < [llength $pairs]} {incr index} {
  lassign [lindex $pairs $index] west_inst east_inst
  set west_width [[$west_inst getMaster] getWidth]
  set east_width [[$east_inst getMaster] getWidth]
  if {![edge_clear [ahead_gap [expr {$macro_x + $west_width}] $origin $site_dbu] $clearance]} {
    stage_fail "the pin edge of [$west_inst getName] ends too close to a site edge"
  }
  place_macro -macro_name [$west_inst getName] -location [list [expr {$macro_x / double($dbu)}] $macro_y] -orientation MY
  set channel_x [expr {$macro_x + $west_width + round($env(MACRO_CHANNEL) * $dbu)}]
  set next_width 0
  if {$index + 1 < [llength $pairs]} { set next_width [[[lindex $pairs $index+1 0] getMaster] getWidth] }
  for {set extra 0} {$extra <= $site_dbu} {incr extra} {
    set east_x [expr {$channel_x + $extra}]
    set next_edge [expr {$east_x + $east_width + $next_width}]
    if {[edge_clear [behind_gap $east_x $origin $site_dbu] $clearance]
        && ($next_width == 0 || [edge_clear [ahead_gap $next_edge $origin $site_dbu] $clearance])} break
  }
  place_macro -macro_name [$east_inst getName] -location [list [expr {$east_x / double($dbu)}] $macro_y] -orientation R0
  set macro_x [expr {$east_x + $east_width}]
}
set macro_x [expr {$macro_x / double($dbu)}]
set macro_row_east $macro_x

# Fix and report the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %s at %.3f %.3f %s" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
  }
}

# Place north pins
# The four wide interfaces run west to east in data-flow order, each from its control bits through bit 0 upwards.
# The bits of each bus are found among the ports, in index order.
proc bus_pins {block prefix controls} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base bit] && $base eq $prefix} { lappend bits $bit }
  }
  if {![llength $bits]} { error "no bus named $prefix" }
  return [concat $controls [lmap bit [lsort -integer $bits] { format {%s[%d]} $prefix $bit }]]
}
set north_groups [list \
  [bus_pins $block fbin_data {fbin_valid fbin_sob fbin_sof}] \
  [bus_pins $block eqbin_data {eqbin_valid eqbin_sob}] \
  [bus_pins $block tsym_data {tsym_valid tsym_sob}] \
  [bus_pins $block llr_data {llr_credit llr_valid llr_sof}]]
set north_count 0
foreach group $north_groups { incr north_count [llength $group] }
set track 0.048
set group_gap $env(PIN_GROUP_GAP)
set span [expr {$core_width - 2 * $env(PIN_EDGE_KEEPOUT) - ([llength $north_groups] - 1) * $group_gap}]
set north_pitch [expr {$track * floor($span / $north_count / $track)}]
set x [expr {$margin + $env(PIN_EDGE_KEEPOUT)}]
foreach group $north_groups {
  foreach pin $group {
    place_pin -pin_name $pin -layer $env(PIN_LAYER) -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
  }
  set x [expr {$x - $north_pitch + $group_gap}]
}
puts [format "North pins: %d at a pitch of %.3f um" $north_count $north_pitch]

# Place south pins
# Clocks come first, just east of the macro row, then the profile report, the ring, resets and test ports.
set south_pins [concat {clk_core clk_ring prof_valid prof_phase} [bus_pins $block prof_data {}] \
  [bus_pins $block ring_in_data ring_in_valid] [bus_pins $block ring_out_data ring_out_valid] \
  {rst_core_n rst_ring_n test_mode scan_en} [bus_pins $block scan_in {}] [bus_pins $block scan_out {}]]
set south_start [expr {$macro_row_east + $env(PIN_MACRO_KEEPOUT)}]
set south_span [expr {$margin + $core_width - $env(PIN_EDGE_KEEPOUT) - $south_start}]
set south_pitch [expr {$track * floor($south_span / [llength $south_pins] / $track)}]
if {$south_pitch < $env(PIN_MIN_PITCH)} { error "south edge east of the macros is too short for [llength $south_pins] pins" }
set x $south_start
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $env(PIN_LAYER) -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}
puts [format "South pins: %d at a pitch of %.3f um from x = %.3f" [llength $south_pins] $south_pitch $south_start]
set placed 0
foreach bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed } }
if {$placed != [llength [$block getBTerms]]} { error "[expr {[llength [$block getBTerms]] - $placed}] ports left unplaced" }

# Cut rows and place taps
# No halo is kept at the macros, because their pin edges need the rows right up to them.
tapcell -distance $env(TAP_DISTANCE) -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0

# Place taps in rows without one
# A short row beside a macro can be left without a tap, so each such row gets one at both ends.
set tap_master [[ord::get_db] findMaster $env(TAP_CELL)]
set tap_width [$tap_master getWidth]
set row_taps [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set location [$inst getLocation]
    dict lappend row_taps [lindex $location 1] [lindex $location 0]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $row_taps [$box yMin]]} {
    foreach tap_x [dict get $row_taps [$box yMin]] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} { set found 1 }
    }
  }
  if {$found} continue
  foreach tap_x [list [$box xMin] [expr {[$box xMax] - $tap_width}]] {
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $tap_x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "Taps added in rows without one: $added"

write_db $env(OUTPUT_ODB)
