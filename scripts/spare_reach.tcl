# Gallarate-FDE spares in reach of a metal-only fix

source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/spare_map.tcl
set mode $env(REACH_MODE)
set corner $env(REACH_CORNER)

# Load the final layout with the sign-off parasitics of one corner
puts "Loading $env(INPUT_ODB) at $corner in $mode"
read_views
read_db $env(INPUT_ODB)
if {![file readable $env(REACH_SPEF)]} { stage_fail "no parasitics at $env(REACH_SPEF)" }
read_spef $env(REACH_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Resolve the fix and rank the clusters
# On the ECO's own layout the select already takes the fix's output, so only the inputs are resolved there.
source $env(ECO_GATES)
set after [expr {[info exists env(REACH_AFTER)] && $env(REACH_AFTER) eq "1"}]
if {$after} { set eco_moves {} }
resolve_fix
set clusters [spare_clusters]
if {!$after} {
lassign [clusters_in_reach $clusters] middle ranked
lassign [map_gates $clusters $ranked] chosen mapping
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "reach middle of the joined cells: (%.1f, %.1f) um" [expr {[lindex $middle 0] / double($dbu)}] \
  [expr {[lindex $middle 1] / double($dbu)}]]
foreach entry [lrange $ranked 0 4] {
  lassign $entry cluster distance
  set far 0
  foreach inst $eco_points {
    set far [expr {max($far, [distance_um [centre [lindex [dict get $clusters $cluster] 0]] [centre $inst]])}]
  }
  puts [format "reach cluster %-9s %6.1f um from the middle, farthest joined cell %6.1f um%s" $cluster $distance $far \
    [expr {$cluster eq $chosen ? ", chosen" : ""}]]
}
foreach entry $mapping {
  lassign $entry name spare
  puts "reach map $name [$spare getName]"
}
}

# Time each touched path as the release's layout stands
# Each net that the fix reads gains a load, and the moved select input sits on the path into its register.
proc sta_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc worst {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} { return "none" }
  format "%.1f ps to %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]
}
set checks [expr {$corner eq "SS" ? {setup max} : {hold min}}]
lassign $checks check side
dict for {name net} $eco_nets {
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  puts [format "reach %s %s %-6s %-16s at %-40s %s" $mode $corner $check $name \
    "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [worst $side -through [sta_pin $driver]]]
}
foreach entry $eco_move_pins {
  lassign $entry iterm from to
  puts [format "reach %s %s %-6s %-16s at %-40s %s" $mode $corner $check $from->$to \
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [worst $side -through [sta_pin $iterm]]]
}

# Time every net that the ECO routes again, by its driver
if {[info exists env(REACH_NETS)] && $env(REACH_NETS) ne ""} {
  set listing [open $env(REACH_NETS)]
  foreach line [split [string trim [read $listing]] "\n"] {
    set name [lindex [split $line "\t"] 1]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      puts [format "reach %s %s %-6s net %-24s absent" $mode $corner $check $name]
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { stage_fail "net $name has no driver" }
    puts [format "reach %s %s %-6s net %-24s %s" $mode $corner $check $name [worst $side -through [sta_pin $driver]]]
  }
  close $listing
}
