# Stitched layout with overlapping macros

source $env(FLOW_DIR)/common.tcl
read_views
read_db $env(INPUT_ODB)

# Move the last weight macro onto its neighbour
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "*u_wgt_odd_a?u_macro" [$inst getName]]} { set target [$inst getLocation] }
}
foreach inst [$block getInsts] {
  if {[string match "*u_wgt_odd_b?u_macro" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $target 0] + 2000}] [lindex $target 1]
    $inst setPlacementStatus FIRM
  }
}
write_db $env(OUTPUT_ODB)
