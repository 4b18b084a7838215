# Port measurements of the view check

# Stop with a failure message
proc views_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the LEF's port table
# Each row holds the port, its direction, group and clock.
proc read_port_table {path} {
  if {![file readable $path]} { views_fail "no port table at $path" }
  set rows {}
  set handle [open $path]
  gets $handle header
  if {$header ne "port\tdirection\tgroup\tclock"} { views_fail "unexpected header in $path: $header" }
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} { views_fail "unparsed line in $path: $line" }
    lappend rows $fields
  }
  close $handle
  if {![llength $rows]} { views_fail "no ports in $path" }
  return $rows
}

# Find one port by name
# A missing port stops the session.
proc port_named {name} {
  set port [get_ports -quiet [list $name]]
  if {[llength $port] != 1} { views_fail "no port $name" }
  return $port
}

# Pick an output's load
# Both sessions use the same loads, so any value serves. These are the functional mode's, in fF.
proc group_load {group} {
  switch -- $group {
    llr { return 20.0 }
    ring - prof { return 10.0 }
    default { return 4.0 }
  }
}

# Zero the port delays
# Every measured port gets a zero delay to its clock and the clock uncertainty is taken out. The ports get no
# driving cell, so each input edge is ideal in both sessions.
proc constrain_measured {rows prefix} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0.0 $clock
    set_clock_uncertainty -hold 0.0 $clock
  }
  foreach row $rows {
    lassign $row name direction group clock
    set port [port_named $prefix$name]
    if {$direction eq "input"} {
      set_input_delay 0.0 -clock [get_clocks $clock] $port
    } else {
      set_output_delay 0.0 -clock [get_clocks $clock] $port
      set_load [group_load $group] $port
    }
  }
}

# Find a port's worst path
# The result is an empty string where no path is timed.
proc worst_end {port direction side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

# Write the boundary times
# With zero port delays and no uncertainty, an input's setup time is the period less the setup slack and its hold
# time is the negated hold slack; an output's latest clock-to-output time is the period less the setup slack and
# its earliest is the hold slack. Times are in ps from the clock edge at the block's clock pin.
proc write_boundary {rows prefix path} {
  set handle [open $path w]
  puts $handle "port\tgroup\tclock\tkind\tps"
  foreach row $rows {
    lassign $row name direction group clock
    set port [port_named $prefix$name]
    set period [get_property [get_clocks $clock] period]
    foreach side {max min} {
      set end [worst_end $port $direction $side]
      if {$end eq ""} {
        set kind [expr {$direction eq "input" ? ($side eq "max" ? "setup" : "hold") : ($side eq "max" ? "clock_to_output_max" : "clock_to_output_min")}]
        puts $handle "$name\t$group\t$clock\t$kind\tuntimed"
        continue
      }
      set slack [get_property $end slack]
      if {$direction eq "input"} {
        if {$side eq "max"} { set kind setup; set value [expr {$period - $slack}] } else { set kind hold; set value [expr {-$slack}] }
      } else {
        if {$side eq "max"} { set kind clock_to_output_max; set value [expr {$period - $slack}] } else { set kind clock_to_output_min; set value $slack }
      }
      puts $handle [format "%s\t%s\t%s\t%s\t%.3f" $name $group $clock $kind $value]
    }
  }
  close $handle
  puts "Boundary times written: $path"
}

# Write the group slacks
# Each port group gets its worst setup and hold slack, with inputs and outputs apart.
proc write_group_slacks {rows prefix path} {
  set groups {}
  foreach row $rows {
    lassign $row name direction group clock
    dict lappend groups "$group\t$direction" [port_named $prefix$name]
  }
  set handle [open $path w]
  puts $handle "group\tdirection\tside\tslack_ps\tport"
  dict for {key ports} $groups {
    lassign [split $key \t] group direction
    foreach side {max min} {
      set worst ""
      set worst_port ""
      foreach port $ports {
        set end [worst_end $port $direction $side]
        if {$end eq ""} continue
        if {$worst eq "" || [get_property $end slack] < $worst} {
          set worst [get_property $end slack]
          set worst_port [get_full_name $port]
        }
      }
      set label [expr {$side eq "max" ? "setup" : "hold"}]
      if {$worst eq ""} {
        puts $handle "$group\t$direction\t$label\tuntimed\t-"
      } else {
        puts $handle [format "%s\t%s\t%s\t%.3f\t%s" $group $direction $label $worst $worst_port]
      }
    }
  }
  close $handle
  puts "Group slacks written: $path"
}
