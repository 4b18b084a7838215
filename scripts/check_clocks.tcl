# Clock tree and crossing report

set corner $env(CLOCK_CORNER)
set platform $env(PLATFORM_DIR)
set skew_max $env(CLOCK_SKEW_MAX_PS)
set alignment_max $env(CLOCK_ALIGNMENT_MAX_PS)
set insertion_max [dict create clk_core $env(CORE_INSERTION_MAX_PS) clk_half $env(DIVIDED_INSERTION_MAX_PS) \
  clk_qtr $env(DIVIDED_INSERTION_MAX_PS)]
set findings 0

proc finding {message} {
  global findings
  puts "FAIL: $message"
  incr findings
}

proc stop {message} {
  puts "FAIL: $message"
  puts "RESULT corner $::corner cannot run"
  exit 1
}

# Read the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeram7_256x34 fakeram7_256x32 fakeram_256x64} { read_lef $platform/lef/$macro.lef }
foreach flavour {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
# The fakeram macros have a single typical view, which serves both corners.
foreach macro {fakeram7_256x34 fakeram7_256x32 fakeram_256x64} { read_liberty $platform/lib/NLDM/$macro.lib }

# Read the database and the functional constraints
if {![file exists $env(CLOCK_DEF)]} { stop "no database $env(CLOCK_DEF)" }
read_def $env(CLOCK_DEF)
set block [ord::get_db_block]

# Delay one register's clock for the bad-input run
if {[info exists env(CLOCK_DELAY_REGISTER)] && $env(CLOCK_DELAY_REGISTER) ne ""} {
  set inst [$block findInst $env(CLOCK_DELAY_REGISTER)]
  if {$inst eq "NULL"} { stop "no register $env(CLOCK_DELAY_REGISTER) to delay" }
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set clock_term [$inst findITerm CLK]
  set net [$clock_term getNet]
  $clock_term disconnect
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $env(CLOCK_DELAY_STAGES)} {incr stage} {
    set buffer [odb::dbInst_create $block $master "clock_delay_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_delay_net_$stage"]
    [$buffer findITerm Y] connect $net
  }
  $clock_term connect $net
  puts "delay: $env(CLOCK_DELAY_STAGES) HB4xp67 buffers put in front of the clock pin of $env(CLOCK_DELAY_REGISTER)"
}

read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Set parasitics
if {[info exists env(CLOCK_SPEF)] && $env(CLOCK_SPEF) ne ""} {
  if {![file exists $env(CLOCK_SPEF)]} { stop "no parasitics $env(CLOCK_SPEF)" }
  read_spef $env(CLOCK_SPEF)
  puts "parasitics: $env(CLOCK_SPEF)"
} else {
  source $platform/setRC.tcl
  # Estimate clock wires on M5, as the layout flow does.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, no SPEF given"
}

# Check that a tree is built
set root_sinks [llength [[$block findNet clk_core] getITerms]]
puts "clk_core port net: $root_sinks instance pins"
if {$root_sinks > 64} { finding "clk_core has no clock tree: its port net reaches $root_sinks pins directly" }

# Collect clock pin arrivals by domain
# Arrivals are late rise arrivals with the SDC's derates, taken in one corner per session. Skew is the spread
# over every sink of a domain, macros included, which is stricter than the skew of launch and capture pairs.
proc pin_names {pins} { lmap pin $pins { get_full_name $pin } }
set divided {}
foreach clock {clk_half clk_qtr clk_ring} {
  set sinks($clock) [pin_names [all_registers -clock $clock -clock_pins]]
  lappend divided {*}$sinks($clock)
}
set sinks(clk_core) {}
set excluded [dict create]
foreach name $divided { dict set excluded $name 1 }
foreach name [pin_names [all_registers -clock clk_core -clock_pins]] {
  if {![dict exists $excluded $name]} { lappend sinks(clk_core) $name }
}

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value]} { stop "no clock arrival at $name" }
  return $value
}

puts [format "%-9s %7s %10s %10s %10s %10s %10s" Clock Sinks "Min ps" "Max ps" "Skew ps" "Limit" "Insertion"]
foreach clock {clk_core clk_half clk_qtr clk_ring} {
  if {[llength $sinks($clock)] == 0} { stop "no registers on $clock" }
  set low ""
  set high ""
  set flop_times {}
  foreach name $sinks($clock) {
    set value [arrival $name]
    set time($name) $value
    if {$low eq "" || $value < $low} { set low $value; set earliest($clock) $name }
    if {$high eq "" || $value > $high} { set high $value; set latest($clock) $name }
    if {![string match */clk $name]} { lappend flop_times $value }
  }
  set skew [expr {$high - $low}]
  set flop_times [lsort -real $flop_times]
  set flop_skew [expr {[lindex $flop_times end] - [lindex $flop_times 0]}]
  set limit [expr {[dict exists $insertion_max $clock] ? [dict get $insertion_max $clock] : "-"}]
  puts [format "%-9s %7d %10.1f %10.1f %10.1f %10s %10s" $clock [llength $sinks($clock)] $low $high $skew $skew_max $limit]
  puts "RESULT corner $corner clock $clock sinks [llength $sinks($clock)] skew_ps [format %.1f $skew] insertion_ps [format %.1f $high] flop_skew_ps [format %.1f $flop_skew]"
  if {$skew > $skew_max} {
    finding "$clock skew [format %.1f $skew] ps at $corner is over $skew_max ps (earliest $earliest($clock), latest $latest($clock))"
  }
  if {$limit ne "-" && $high > $limit} {
    finding "$clock insertion delay [format %.1f $high] ps at $corner is over $limit ps ($latest($clock))"
  }
}

# Compare each crossing register's clock edge with the clk_core registers it exchanges data with
set pairs [open $env(CLOCK_CROSSINGS)]
set header [gets $pairs]
if {$header ne "register\tclock\tdirection\tpartner\tpartner_clock\tregister_pin\tpartner_pin"} {
  stop "unreadable crossing list $env(CLOCK_CROSSINGS)"
}
set worst [dict create]
set count 0
while {[gets $pairs line] >= 0} {
  lassign [split $line "\t"] register clock direction partner partner_clock register_pin partner_pin
  set register_name "$register/$register_pin"
  set partner_name "$partner/$partner_pin"
  foreach name [list $register_name $partner_name] {
    if {![info exists time($name)]} { stop "crossing pin $name is no clock sink of this database" }
  }
  set offset [expr {$time($register_name) - $time($partner_name)}]
  if {![dict exists $worst $register] || abs($offset) > abs([lindex [dict get $worst $register] 0])} {
    dict set worst $register [list $offset $clock $partner $direction]
  }
  incr count
}
close $pairs
if {$count == 0} { stop "no crossing pairs in $env(CLOCK_CROSSINGS)" }

set ranked [lsort -real -decreasing -index 1 [lmap {register entry} $worst { list $register [expr {abs([lindex $entry 0])}] }]]
foreach clock {clk_half clk_qtr} {
  set registers 0
  set over 0
  set largest 0.0
  foreach item $ranked {
    lassign $item register size
    lassign [dict get $worst $register] offset register_clock partner direction
    if {$register_clock ne $clock} continue
    incr registers
    if {$size > $largest} { set largest $size }
    if {$size > $alignment_max} { incr over }
  }
  puts "RESULT corner $corner alignment $clock registers $registers worst_ps [format %.1f $largest] over_limit $over"
}
puts "Worst crossing registers (offset of the divided clock edge from the clk_core partner's, ps):"
foreach item [lrange $ranked 0 9] {
  lassign $item register size
  lassign [dict get $worst $register] offset clock partner direction
  puts [format "  %8.1f  %-8s %s %s %s" $offset $clock $register $direction $partner]
}
set shown 0
set delayed [expr {[info exists env(CLOCK_DELAY_REGISTER)] ? $env(CLOCK_DELAY_REGISTER) : ""}]
if {$delayed ne ""} {
  lassign [dict get $worst $delayed] offset clock partner direction
  puts "delay: $delayed $direction $partner with its edge [format %.1f $offset] ps apart"
}
foreach item $ranked {
  lassign $item register size
  if {$size <= $alignment_max} break
  lassign [dict get $worst $register] offset clock partner direction
  incr shown
  if {$shown <= 20 || $register eq $delayed} {
    finding "$clock register $register $direction $partner with its edge [format %.1f $offset] ps apart at $corner, over $alignment_max ps"
  } else {
    incr findings
  }
}
if {$shown > 20} { puts "FAIL: [expr {$shown - 20}] more crossing registers over $alignment_max ps" }

# List the multicycle paths with their reasons
# Each exception is printed with the comment block above it and the clocks that its objects resolve to.
proc object_clocks {objects} {
  set clocks {}
  foreach object $objects {
    # Handles name their kind at the end (_p_Clock, _p_Instance, _p_Pin).
    if {[string match *_p_Clock $object]} {
      lappend clocks [get_full_name $object]
      continue
    }
    set cell [expr {[string match *_p_Pin $object] ? [get_cells -of_objects $object] : $object}]
    foreach pin [get_pins -quiet -of_objects $cell -filter "name == CLK || name == clk"] {
      foreach clock [get_property $pin clocks] { lappend clocks [get_full_name $clock] }
    }
  }
  set clocks [lsort -unique $clocks]
  # A divided register also carries clk_core, its master, so the divided clock names the domain.
  if {[llength $clocks] > 1} { set clocks [lsearch -all -inline -not $clocks clk_core] }
  return $clocks
}

set sdc_lines [split [read [open $env(FUNC_SDC)]] "\n"]
set comment {}
set exceptions 0
namespace eval sdc_objects {}
foreach line $sdc_lines {
  set text [string trim $line]
  if {[string match "#*" $text]} {
    lappend comment [string trim [string range $text 1 end]]
    continue
  }
  if {$text eq ""} { set comment {}; continue }
  if {[regexp {^set (\w+) (\[get_(cells|pins|clocks|ports) .*\])$} $text -> variable expression]} {
    set sdc_objects::$variable [subst $expression]
  }
  if {![string match "set_multicycle_path*" $text]} continue
  incr exceptions
  set words [regsub -all {\$(\w+)} $text {$sdc_objects::\1}]
  set from {}
  set to {}
  regexp {\-from (\S+|\[[^]]*\])} $words -> from
  regexp {\-to (\S+|\[[^]]*\])} $words -> to
  set from_clocks [expr {$from eq "" ? "-" : [object_clocks [subst $from]]}]
  set to_clocks [expr {$to eq "" ? "-" : [object_clocks [subst $to]]}]
  set reason [join $comment " "]
  set into [expr {[lsearch -regexp $to_clocks {clk_(half|qtr)}] >= 0 ? "into a divided domain" : "out of a divided domain"}]
  puts "MCP $text"
  puts "    from $from_clocks to $to_clocks, $into"
  puts "    reason: $reason"
  if {[llength $comment] < 2} { finding "multicycle path without a written reason: $text" }
  if {![regexp -nocase {ratio|[0-9]:[0-9]|two core periods} $reason]} {
    finding "the reason of '$text' does not tie it to the clock ratio"
  }
  if {$from_clocks eq "" || $to_clocks eq ""} { finding "'$text' matches no clocked object" }
}
if {$exceptions == 0} { finding "no multicycle path found in $env(FUNC_SDC)" }
puts "RESULT corner $corner multicycle_paths $exceptions"

puts "RESULT corner $corner findings $findings"
exit [expr {$findings ? 1 : 0}]
