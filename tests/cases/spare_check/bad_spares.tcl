# Floorplan check, bad spares

set block [ord::get_db_block]

# Remove cluster spare_5
foreach inst [$block getInsts] {
  if {[string match spare_5_* [$inst getName]]} { odb::dbInst_destroy $inst }
}

# Remove one cell of spare_6
foreach inst [$block getInsts] {
  if {[string match spare_6_NAND2x1_* [$inst getName]]} { odb::dbInst_destroy $inst; break }
}

# Clock a flip-flop of spare_7 from a functional clock net
set clock_net ""
foreach inst [$block getInsts] {
  if {[string match u_eq.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_7_SDFHx1_* [$inst getName]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $clock_net
    break
  }
}

# Drive a functional input from an inverter of spare_8
foreach inst [$block getInsts] {
  if {[string match spare_8_INVx2_* [$inst getName]]} { set spare_inverter $inst; break }
}
set spare_net [odb::dbNet_create $block spare_8_bad_output]
[$spare_inverter findITerm Y] connect $spare_net
foreach inst [$block getInsts] {
  if {[string match INVx1_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $spare_net
    break
  }
}

# Release the cells of spare_9
foreach inst [$block getInsts] {
  if {[string match spare_9_* [$inst getName]]} { $inst setPlacementStatus PLACED }
}
