# Gallarate-FDE scan stitching by location

source $env(FLOW_DIR)/common.tcl
read_views
read_db $env(INPUT_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a net back to the port or register that drives it
# Buffers, inverters and clock gates are passed through by their data or clock input.
proc net_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return [list none ""] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} { return [list flop [$inst getName]] }
    if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
      set next NULL
      foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
      }
      set net $next
      continue
    }
    return [list logic [$inst getName]]
  }
  return [list none ""]
}

# Sort flops by clock domain
set core_flops {}
set ring_flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [net_source [[$inst findITerm CLK] getNet]] kind clock_port
  if {$kind ne "port"} { stage_fail "clock of [$inst getName] traces to no port" }
  dict set domain [$inst getName] $clock_port
  switch $clock_port {
    clk_core { lappend core_flops $inst }
    clk_ring { lappend ring_flops $inst }
    default { stage_fail "[$inst getName] is clocked from $clock_port" }
  }
}
puts "Core-domain flops: [llength $core_flops], ring flops: [llength $ring_flops]"

# Find synchronizer first stages
# A flop whose data comes straight from a register of the other clock, or from a reset port, is a first stage.
set first_stages [dict create]
foreach inst [concat $core_flops $ring_flops] {
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && [string match rst_* $source]} { dict set first_stages [$inst getName] 1 }
  if {$kind eq "flop" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}
puts "Synchronizer first stages: [dict size $first_stages]"

# Order flops in a snake over horizontal bands
proc snake_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Move a first stage off the end of a chain
proc tail_fix {chain first_stages} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} { stage_fail "chain holds only synchronizer first stages" }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# Split the core flops into columns of equal count
set band [expr {round($env(SCAN_BAND) * $dbu)}]
set core_chains [expr {$env(SCAN_CHAINS) - 1}]
set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]] { lindex $item 1 }]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [tail_fix [snake_order [lrange $by_x $first $last] $band] $first_stages]
}
lappend chains [tail_fix [snake_order $ring_flops $band] $first_stages]

# Connect the chains
# Each flop's scan input takes the previous flop's QN, the first takes scan_in and the last drives scan_out,
# whose tie-off from the netlist is removed.
set report [open $env(SCAN_REPORT) w]
puts $report "chain\tlength\tclock\tfirst\tlast"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $previous
  }
  foreach inst $flops {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} { odb::dbInst_destroy $driver }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} { odb::dbNet_destroy $old_net }
  }

  set clock [dict get $domain [[lindex $flops 0] getName]]
  puts $report "$chain\t[llength $flops]\t$clock\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
  puts "Chain $chain: [llength $flops] flops on $clock"
}
close $report

write_db $env(OUTPUT_ODB)
