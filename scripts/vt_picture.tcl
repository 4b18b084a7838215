# Gallarate-FDE threshold picture

foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(MACRO_LEF)] { read_lef $lef }
read_def $env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sort the cells by flavour
# RVT cells stay unmarked. The viewer's highlight groups have fixed colours, and each legend line takes its group's.
set marked {SL 0 L 2}
set colour {SL #00ff00 L #00ffff}
set counts {R 0 L 0 SL 0}
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} continue
  dict incr counts $flavour
  if {[dict exists $marked $flavour]} { lappend cells [list $flavour [$inst getName]] }
}
puts "Cells by flavour: $counts"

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
  foreach entry $cells {
    lassign $entry flavour name
    gui::highlight_inst $name [dict get $marked $flavour]
  }
  set y -3
  foreach {flavour label} {SL SLVT L LVT} {
    add_label -position [list 2 $y] -anchor "left center" -color [dict get $colour $flavour] -size 12 \
      "[dict get $counts $flavour] $label cells"
    set y [expr {$y - 4}]
  }
  add_label -position [list 2 $y] -anchor "left center" -color #b0b0b0 -size 10 \
    "[dict get $counts R] RVT cells unmarked. Taps, fill and wires are hidden."
  save_image -resolution $env(PICTURE_RESOLUTION) -area [list -2 [expr {$y - 3}] [expr {$die_width + 2}] \
    [expr {$die_height + 2}]] [file normalize $env(PICTURE)]
} false
if {![file exists $env(PICTURE)]} { error "no picture written" }
puts "Wrote $env(PICTURE)"
