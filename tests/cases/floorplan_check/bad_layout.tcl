# Floorplan check, bad layout

set block [ord::get_db_block]

# Turn the east macro of the estimate pair round
foreach inst [$block getInsts] {
  if {[string match "*u_est_odd?u_macro" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

# Move fbin_valid to the south edge
foreach pin [[$block findBTerm fbin_valid] getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set x [$box xMin]
    set width [$box dx]
    set height [$box dy]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm fbin_valid]]
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
$pin setPlacementStatus FIRM

# Cut chain 3 after its first flop
# The scan input reaches the chain through its port buffer.
set chain_net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "A"} { set chain_net [[[$iterm getInst] findITerm Y] getNet] }
}
set first ""
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst] }
}
if {$first eq ""} { error "no first flop on chain 3" }
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect }
}
