# Gallarate-FDE spare-cell what-if

source $env(FLOW_DIR)/common.tcl
read_views
read_db $env(INPUT_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Collect the clusters and their centres
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster $inst }
}
if {![dict size $clusters]} { stage_fail "the layout has no spare cells" }
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} { expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu} }

# Find the spare of one kind nearest to a point, and its distance
proc nearest_spare {point kind} {
  set best ""
  set best_distance ""
  dict for {cluster insts} $::clusters {
    foreach inst $insts {
      if {![string match "${cluster}_${kind}_*" [$inst getName]] || [dict exists $::used [$inst getName]]} continue
      set d [distance $point [centre $inst]]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
  }
  list $best $best_distance
}
set used [dict create]

# Splice a spare two-input select into the data input of a register
# The select's two A inputs both take the old net, so it passes the data on, and its B inputs stay tied low.
# Only the timing matters here: the edit stays in this session.
proc splice {register kind} {
  set data [$register findITerm D]
  set net [$data getNet]
  lassign [nearest_spare [centre $register] $kind] spare spare_distance
  if {$spare eq ""} { stage_fail "no free spare $kind" }
  dict set ::used [$spare getName] 1

  # Release the spare and its tie net from the mark that keeps repair away
  $spare setDoNotTouch 0
  [[$spare findITerm A1] getNet] setDoNotTouch 0
  set new_net [odb::dbNet_create $::block "whatif_[$spare getName]"]
  $data disconnect
  foreach pin {A1 A2} {
    set input [$spare findITerm $pin]
    $input disconnect
    $input connect $net
  }
  [$spare findITerm Y] connect $new_net
  $data connect $new_net
  list $spare $spare_distance
}

proc sta_pin {inst pin} { get_pins [string map {[ \\[ ] \\]} "[$inst getName]/$pin"] }
proc endpoint_slack {register {pin D} {side max}} { get_property [sta_pin $register $pin] slack_$side }

# Splice a select in front of two registers, at SS only
# The first case is the worst register of the loop filter's integrator. The second is the clk_core register
# farthest from every cluster among those with at least 80 ps of setup slack.
set corner $env(WHATIF_CORNER)
estimate_parasitics -placement
if {$corner eq "SS"} {
set worst_path [lindex [find_timing_paths -path_delay max -to [get_cells {u_pl.*integrator*}] -group_path_count 1] 0]
set loop_register [$block findInst [regsub {/D$} [get_full_name [get_property $worst_path endpoint]] ""]]
if {$loop_register eq "NULL"} { stage_fail "no loop filter register found" }
set centres [lmap {cluster insts} $clusters { centre [lindex $insts 0] }]
set far_register ""
set far_distance 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set point [centre $inst]
  set nearest [tcl::mathfunc::min {*}[lmap c $centres { distance $point $c }]]
  if {$nearest <= $far_distance} continue
  set slack [endpoint_slack $inst]
  if {$slack eq "INF" || $slack < 80} continue
  set far_register $inst
  set far_distance $nearest
}
if {$far_register eq ""} { stage_fail "no register with 80 ps of slack" }

# Time both cases before and after the splice
set cases [list loop_filter $loop_register far $far_register]
foreach {name register} $cases { set before($name) [endpoint_slack $register] }
foreach {name register} $cases { set spliced($name) [splice $register AO22x1] }
estimate_parasitics -placement
foreach {name register} $cases {
  lassign $spliced($name) spare spare_distance
  set after [endpoint_slack $register]
  puts [format "whatif %-11s %s: setup %.1f ps, with %s spliced in %.1f um away %.1f ps, cost %.1f ps" $name \
    [$register getName] $before($name) [$spare getName] $spare_distance $after [expr {$before($name) - $after}]]
}
}

# Measure each cluster's distance to an ungated clock leaf of each domain
# A leaf counts as ungated when its input reaches the clock port through buffers only, or through one divider
# gate for clk_half and clk_qtr.
proc leaf_domain {inst} {
  set net [[$inst findITerm A] getNet]
  set domain clk_core
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return $domain }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match *u_half_gate* [$driver getName]]} {
      set domain clk_half
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match *u_qtr_gate* [$driver getName]]} {
      set domain clk_qtr
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set leaves [dict create]
set leaf_insts [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]] && ![string match *clkbuf*leaf* [$inst getName]]} continue
  set domain [leaf_domain $inst]
  if {$domain ne ""} {
    dict lappend leaves $domain [centre $inst]
    dict lappend leaf_insts $domain $inst
  }
}
foreach domain [expr {$corner eq "SS" ? {clk_core clk_half} : {}}] {
  if {![dict exists $leaves $domain]} {
    puts "whatif leaves $domain: no ungated leaf found"
    continue
  }
  set worst 0
  set total 0
  dict for {cluster insts} $clusters {
    set point [centre [lindex $insts 0]]
    set nearest [tcl::mathfunc::min {*}[lmap leaf [dict get $leaves $domain] { distance $point $leaf }]]
    set worst [expr {max($worst, $nearest)}]
    set total [expr {$total + $nearest}]
  }
  puts [format "whatif leaves %-8s %d ungated leaves, cluster to nearest: mean %.1f um, farthest %.1f um" $domain \
    [llength [dict get $leaves $domain]] [expr {$total / [dict size $clusters]}] $worst]
}

# Take a spare flip-flop into clk_half logic
# The spare flip-flop nearest an ungated clk_half leaf takes that leaf as its clock and copies a register of the
# leaf, and joins the scan chain behind that register, as a metal-only ECO would. Setup, and hold at FF in both
# modes, are then read on its data and scan inputs and on its successor's scan input.
set best ""
foreach leaf [dict get $leaf_insts clk_half] {
  lassign [nearest_spare [centre $leaf] SDFHx1] spare spare_distance
  if {$best eq "" || $spare_distance < [lindex $best 2]} { set best [list $leaf $spare $spare_distance] }
}
lassign $best leaf spare spare_distance
set clock_net [[$leaf findITerm Y] getNet]
set source ""
set successor ""
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
  foreach load [[[$iterm getInst] findITerm QN] getNet] {
    foreach other [$load getITerms] {
      if {[[$other getMTerm] getName] eq "SI"} {
        set source [$iterm getInst]
        set successor [$other getInst]
      }
    }
  }
  if {$source ne ""} break
}
if {$source eq ""} { stage_fail "no register on leaf [$leaf getName] drives a scan input directly" }
set source_out [[$source findITerm QN] getNet]

# Connect the clock, data, scan input, scan enable and output
$spare setDoNotTouch 0
[[$spare findITerm CLK] getNet] setDoNotTouch 0
foreach {pin net} [list CLK $clock_net D $source_out SI $source_out SE [[$source findITerm SE] getNet]] {
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
set spare_out [odb::dbNet_create $block "whatif_[$spare getName]"]
[$spare findITerm QN] connect $spare_out
set successor_in [$successor findITerm SI]
$successor_in disconnect
$successor_in connect $spare_out
estimate_parasitics -placement
puts [format "whatif flop %s on leaf %s, %.1f um away, after %s" [$spare getName] [$leaf getName] $spare_distance \
  [$source getName]]
foreach {inst pin} [list $spare D $spare SI $successor SI] {
  puts [format "whatif flop %-5s %s %-2s %s/%s: setup %.1f ps, hold %.1f ps" $env(WHATIF_MODE) $corner $pin \
    [$inst getName] $pin [endpoint_slack $inst $pin max] [endpoint_slack $inst $pin min]]
}
