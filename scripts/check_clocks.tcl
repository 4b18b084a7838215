# Clock tree and crossing report

set corner $env(CLOCK_CORNER)
set platform $env(PLATFORM_DIR)
set skew_max $env(CLOCK_SKEW_MAX_PS)
set alignment_max $env(CLOCK_ALIGNMENT_MAX_PS)
set insertion_max [dict create clk_core $env(CORE_INSERTION_MAX_PS) clk_half $env(DIVIDED_INSERTION_MAX_PS) \
  clk_qtr $env(DIVIDED_INSERTION_MAX_PS)]
set findings 0
set report_file [open $env(CLOCK_REPORT) w]

# Print to the log and to this corner's part of the report
proc report {line} {
  puts $line
  puts $::report_file $line
  flush $::report_file
}

proc finding {message} {
  global findings
  report "FAIL: $message"
  incr findings
}

proc stop {message} {
  report "FAIL: $message"
  report "RESULT corner $::corner cannot run"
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
  # The database keeps the DEF escapes in front of brackets.
  set inst [$block findInst [string map {[ \\[ ] \\]} $env(CLOCK_DELAY_REGISTER)]]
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
  report "delay: $env(CLOCK_DELAY_STAGES) HB4xp67 buffers put in front of the clock pin of $env(CLOCK_DELAY_REGISTER)"
}

read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Set parasitics
if {[info exists env(CLOCK_SPEF)] && $env(CLOCK_SPEF) ne ""} {
  if {![file exists $env(CLOCK_SPEF)]} { stop "no parasitics $env(CLOCK_SPEF)" }
  read_spef $env(CLOCK_SPEF)
  report "parasitics: $env(CLOCK_SPEF)"
} else {
  source $platform/setRC.tcl
  # Estimate clock wires on M5, as the layout flow does.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  report "parasitics: estimated from placement, no SPEF given"
}

# Check that a tree is built
set root_sinks [llength [[$block findNet clk_core] getITerms]]
report "clk_core port net: $root_sinks instance pins"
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

report [format "%-9s %7s %10s %10s %10s %10s %10s" Clock Sinks "Min ps" "Max ps" "Skew ps" "Limit" "Insertion"]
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
  report [format "%-9s %7d %10.1f %10.1f %10.1f %10s %10s" $clock [llength $sinks($clock)] $low $high $skew $skew_max $limit]
  report "RESULT corner $corner clock $clock sinks [llength $sinks($clock)] skew_ps [format %.1f $skew] insertion_ps [format %.1f $high] flop_skew_ps [format %.1f $flop_skew]"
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
set columns {register clock direction partner partner_clock register_pin partner_pin endpoint endpoint_net}
if {$header ne [join $columns "\t"]} {
  stop "unreadable crossing list $env(CLOCK_CROSSINGS)"
}
set worst [dict create]
set crossings {}
set endpoint_nets [dict create]
while {[gets $pairs line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != [llength $columns]} { stop "unreadable line in $env(CLOCK_CROSSINGS): $line" }
  lassign $fields register clock direction partner partner_clock register_pin partner_pin endpoint endpoint_net
  set register_name "$register/$register_pin"
  set partner_name "$partner/$partner_pin"
  foreach name [list $register_name $partner_name] {
    if {![info exists time($name)]} { stop "crossing pin $name is no clock sink of this database" }
  }
  set offset [expr {$time($register_name) - $time($partner_name)}]
  if {![dict exists $worst $register] || abs($offset) > abs([lindex [dict get $worst $register] 0])} {
    dict set worst $register [list $offset $clock $partner $direction]
  }
  if {$direction eq "captures from"} {
    lappend crossings [list $partner $partner_clock $register $clock $endpoint $offset]
  } else {
    lappend crossings [list $register $clock $partner $partner_clock $endpoint $offset]
  }
  dict set endpoint_nets $endpoint $endpoint_net
}
close $pairs
if {[llength $crossings] == 0} { stop "no crossing pairs in $env(CLOCK_CROSSINGS)" }

# Check that each endpoint pin of the list carries the net that the netlist gave it
# Macro buses are split into bits by the list's writer, so a wrong bit order shows here.
dict for {endpoint net} $endpoint_nets {
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] != 1} { stop "crossing endpoint $endpoint is no pin of this database" }
  set found [get_full_name [get_nets -of_objects $pin]]
  if {$found ne $net} { stop "crossing endpoint $endpoint is on net $found in the database and $net in the netlist" }
}
puts "crossings: [llength $crossings] launch and capture pairs at [dict size $endpoint_nets] endpoints"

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
  report "RESULT corner $corner alignment $clock registers $registers worst_ps [format %.1f $largest] over_limit $over"
}
report "Worst crossing registers (offset of the divided clock edge from the clk_core partner's, ps):"
foreach item [lrange $ranked 0 9] {
  lassign $item register size
  lassign [dict get $worst $register] offset clock partner direction
  report [format "  %8.1f  %-8s %s %s %s" $offset $clock $register $direction $partner]
}
set shown 0
set delayed [expr {[info exists env(CLOCK_DELAY_REGISTER)] ? $env(CLOCK_DELAY_REGISTER) : ""}]
if {$delayed ne ""} {
  lassign [dict get $worst $delayed] offset clock partner direction
  report "delay: $delayed $direction $partner with its edge [format %.1f $offset] ps apart"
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
if {$shown > 20} { report "FAIL: [expr {$shown - 20}] more crossing registers over $alignment_max ps" }

# Find the clocks of an exception's objects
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

# Sort an exception's objects into names of clocks, cells, pins and the cells of those pins
proc object_names {objects} {
  set names [dict create clock {} cell {} pin {} pin_cell {}]
  foreach object $objects {
    if {[string match *_p_Clock $object]} {
      dict lappend names clock [get_full_name $object]
    } elseif {[string match *_p_Pin $object]} {
      dict lappend names pin [get_full_name $object]
      dict lappend names pin_cell [get_full_name [get_cells -of_objects $object]]
    } else {
      dict lappend names cell [get_full_name $object]
    }
  }
  dict for {kind list} $names { dict set names $kind [lsort -unique $list] }
  return $names
}

proc member {list item} { expr {[lsearch -exact -sorted $list $item] >= 0} }

# Gather the multicycle paths
# A setup and a hold command under one comment and between the same objects make one exception.
set sdc_lines [split [read [open $env(FUNC_SDC)]] "\n"]
set comment {}
set exceptions [dict create]
set definitions [dict create]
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
    dict set definitions $variable $expression
  }
  if {![string match "set_multicycle_path*" $text]} continue
  set from {}
  set to {}
  regexp {\-from (\S+|\[[^]]*\])} $text -> from
  regexp {\-to (\S+|\[[^]]*\])} $text -> to
  set key [list $comment $from $to]
  dict lappend exceptions $key $text
}
if {[dict size $exceptions] == 0} { finding "no multicycle path found in $env(FUNC_SDC)" }

# Judge each multicycle path by its reason and by the edge alignment at its endpoints
set listing [open $env(CLOCK_EXCEPTIONS) w]
set number 0
dict for {key commands} $exceptions {
  lassign $key comment from to
  incr number
  set title [lindex $comment 0]
  set reason [join [lrange $comment 1 end] " "]
  set name [expr {$title eq "" ? [lindex $commands 0] : $title}]

  # Resolve the objects
  set from_objects [expr {$from eq "" ? {} : [subst [regsub -all {\$(\w+)} $from {$sdc_objects::\1}]]}]
  set to_objects [expr {$to eq "" ? {} : [subst [regsub -all {\$(\w+)} $to {$sdc_objects::\1}]]}]
  set from_clocks [expr {$from eq "" ? "-" : [object_clocks $from_objects]}]
  set to_clocks [expr {$to eq "" ? "-" : [object_clocks $to_objects]}]
  if {$from_clocks eq "" || $to_clocks eq ""} { finding "'$name' matches no clocked object" }
  set into "out of a divided domain"
  if {[lsearch -regexp $to_clocks {clk_(half|qtr)}] >= 0} { set into "into a divided domain" }

  # Check the written reason against the ratio of the clocks it joins
  set periods {}
  foreach clock [concat $from_clocks $to_clocks] {
    if {$clock ne "-"} { lappend periods [get_property [get_clocks $clock] period] }
  }
  set ratio "-"
  if {[llength $periods] > 0} {
    set periods [lsort -real $periods]
    set ratio "[expr {round([lindex $periods end] / [lindex $periods 0])}]:1"
  }
  if {[llength $comment] < 2} { finding "multicycle path without a written reason: [lindex $commands 0]" }
  if {$ratio ne "-" && [string first $ratio $reason] < 0} {
    finding "the reason of '$name' does not name its clock ratio $ratio"
  }

  # Match the crossing pairs that start at the -from objects and end at the -to objects
  set from_names [object_names $from_objects]
  set to_names [object_names $to_objects]
  set from_clock [dict get $from_names clock]
  set from_cell [lsort -unique [concat [dict get $from_names cell] [dict get $from_names pin_cell]]]
  set to_clock [dict get $to_names clock]
  set to_cell [dict get $to_names cell]
  set to_pin [dict get $to_names pin]
  set endpoints [dict create]
  set launches [dict create]
  set worst_pair {}
  foreach pair $crossings {
    lassign $pair launch launch_clock capture capture_clock endpoint offset
    if {$from ne "" && ![member $from_cell $launch] && ![member $from_clock $launch_clock]} continue
    if {$to ne "" && ![member $to_pin $endpoint] && ![member $to_cell $capture] && \
        ![member $to_clock $capture_clock]} continue
    dict set endpoints $endpoint 1
    dict set launches $launch 1
    if {$worst_pair eq "" || abs($offset) > abs([lindex $worst_pair 0])} {
      set worst_pair [list $offset $launch $endpoint]
    }
  }
  lassign $worst_pair offset launch endpoint
  set named [expr {[llength $to_pin] > 0 ? [llength $to_pin] : "-"}]
  if {$worst_pair eq ""} {
    finding "'$name' has no endpoint among the crossing pairs, so its edge alignment cannot be measured"
    set offset "-"
    set launch "-"
    set endpoint "-"
  } else {
    set offset [format %.1f $offset]
    if {abs($offset) > $alignment_max} {
      finding "multicycle path '$name' at $corner has its edges $offset ps apart, over $alignment_max ps\
        ($launch to $endpoint)"
    }
  }
  puts "RESULT corner $corner multicycle $number endpoints [dict size $endpoints] worst_ps $offset"

  # Write the entry for the report
  puts $listing [join [list exception $number $name [join $from_clocks] [join $to_clocks] $into $ratio \
    [dict size $endpoints] $named [dict size $launches] $offset $launch $endpoint] "\t"]
  puts $listing "reason\t$number\t$reason"
  foreach command $commands {
    puts $listing "command\t$number\t$command"
  }
  set listed {}
  foreach variable [regexp -all -inline {\$\w+} "$from $to"] {
    set variable [string range $variable 1 end]
    if {[dict exists $definitions $variable] && [lsearch -exact $listed $variable] < 0} {
      puts $listing "object\t$number\t$variable\t[dict get $definitions $variable]"
      lappend listed $variable
    }
  }
}
close $listing
report "RESULT corner $corner multicycle_paths $number"

report "RESULT corner $corner findings $findings"
exit [expr {$findings ? 1 : 0}]
