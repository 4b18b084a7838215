# Gallarate-FDE ECO picture

foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(MACRO_LEF)] { read_lef $lef }
read_def $env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the changed cells
# The stage's cell report gives a kind and a name on each line. Removed cells are no longer in the layout.
# Each kind has a highlight group of the viewer, whose colours are fixed, and the same colour for its legend text.
set marked {added 0 register 1 resized 2 moved 3}
set colour {added #00ff00 register #ffff00 resized #00ffff moved #ff00ff}
set counts {added 0 register 0 resized 0 moved 0}
set changed {}
set file [open $env(ECO_CELLS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] kind name
  if {![dict exists $marked $kind]} continue
  if {[$block findInst $name] eq "NULL"} { error "cell $name of the report is not in $env(PICTURE_DEF)" }
  lappend changed [list $kind $name]
  dict incr counts $kind
}
close $file
puts "Changed cells: $counts"

# Draw the picture
# The viewer's highlight and label commands work only inside its own session.
file delete $env(PICTURE)
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  foreach entry $changed {
    lassign $entry kind name
    gui::highlight_inst $name [dict get $marked $kind]
  }
  set y -3
  foreach kind {added register resized moved} {
    add_label -position [list 2 $y] -anchor "left center" -color [dict get $colour $kind] -size 12 \
      "[dict get $counts $kind] $kind"
    set y [expr {$y - 4}]
  }
  add_label -position [list 2 $y] -anchor "left center" -color #b0b0b0 -size 10 \
    "New gates, new registers, and release cells resized or moved by the ECO. Fill and wires are hidden."
  save_image -resolution $env(PICTURE_RESOLUTION) -area [list -2 [expr {$y - 3}] [expr {$die_width + 2}] \
    [expr {$die_height + 2}]] [file normalize $env(PICTURE)]
} false
if {![file exists $env(PICTURE)]} { error "no picture written" }
puts "Wrote $env(PICTURE)"
