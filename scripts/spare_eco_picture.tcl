# Gallarate-FDE metal-only ECO picture

foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(MACRO_LEF)] { read_lef $lef }
read_def $env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the spares in use and the nets with new wires
proc read_column {path column} {
  set file [open $path]
  gets $file
  set values {}
  foreach line [split [string trim [read $file]] "\n"] { lappend values [lindex [split $line "\t"] $column] }
  close $file
  return $values
}
set spares [read_column $env(ECO_SPARES) 2]
set nets {}
set new_nets 0
set file [open $env(ECO_NETS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] kind name
  lappend nets $name
  if {$kind eq "new"} { incr new_nets }
}
close $file

# Frame the spares and the cells that the nets join
set box ""
proc grow {rect} {
  global box
  if {$box eq ""} {
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  } else {
    set box [list [expr {min([lindex $box 0], [$rect xMin])}] [expr {min([lindex $box 1], [$rect yMin])}] \
      [expr {max([lindex $box 2], [$rect xMax])}] [expr {max([lindex $box 3], [$rect yMax])}]]
  }
}
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "spare $name of the list is not in $env(PICTURE_DEF)" }
  grow [$inst getBBox]
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name of the list is not in $env(PICTURE_DEF)" }
  if {[$net getWire] eq "NULL"} { error "net $name has no wire in $env(PICTURE_DEF)" }
  foreach iterm [$net getITerms] { grow [[$iterm getInst] getBBox] }
}
lassign [lmap value $box { expr {$value / $dbu} }] x0 y0 x1 y1
set x0 [expr {$x0 - 3}]
set y0 [expr {$y0 - 3}]
set x1 [expr {$x1 + 3}]
set y1 [expr {$y1 + 3}]
puts [format "ECO picture: %d spares in use, %d nets with new wires (%d new), frame %.1f %.1f %.1f %.1f um" \
  [llength $spares] [llength $nets] $new_nets $x0 $y0 $x1 $y1]

# Draw the frame with the spares and the nets marked
# The viewer's highlight and label commands work only inside its own session.
file delete $env(PICTURE)
set height [expr {$y1 - $y0}]
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  foreach name $spares { gui::highlight_inst $name 0 }
  foreach name $nets { select -type Net -name $name -highlight 1 }
  set step [expr {$height / 14.0}]
  set y [expr {$y0 - $step}]
  foreach {colour text} [list #00ff00 "[llength $spares] spare cells in use" \
      #ffff00 "[llength $nets] nets with new wires, [expr {[llength $nets] - $new_nets}] of them release nets" \
      #b0b0b0 "0 cells added, removed, resized or moved. Fill, other wires and layers are hidden."] {
    add_label -position [list $x0 $y] -anchor "left center" -color $colour -size 18 $text
    set y [expr {$y - $step}]
  }
  save_image -resolution $env(PICTURE_RESOLUTION) -area [list $x0 $y $x1 $y1] [file normalize $env(PICTURE)]
} false
if {![file exists $env(PICTURE)]} { error "no picture written" }
puts "Wrote $env(PICTURE)"
