# Gallarate-FDE scan flop swap

source $env(FLOW_DIR)/common.tcl
read_views
read_db $env(INPUT_ODB)

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# Swap every flop for its scan twin
# DFFHQNxN becomes SDFHxN of the same threshold. Both have QN only, so the chains will invert at every stage.
# A flop with an asynchronous set or reset has no scan twin, and stops the stage.
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master_name] || [regexp {^DFFHQx4} $master_name] || [regexp {^DFFL} $master_name]} {
    stage_fail "flop [$inst getName] ($master_name) has no scan twin"
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  if {$scan_master eq "NULL"} { stage_fail "no scan twin for $master_name" }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net } }
  [$scan_inst findITerm SE] connect $scan_en
  dict incr counts "SDFHx${drive}_ASAP7_75t_$flavour"
  incr swapped
}
dict for {master count} $counts { puts "  $master: $count" }
puts "Scan flops: $swapped"

# Connect supplies of the new cells
global_connect

write_db $env(OUTPUT_ODB)
