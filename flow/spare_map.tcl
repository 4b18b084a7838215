# Spare-cell mapping of a metal-only fix

# Find a register by its RTL name, with or without the suffix that synthesis gives it
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {$inst_name eq $name || [string first "${name}\$" $inst_name] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { stage_fail "[llength $found] registers named $name" }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  stage_fail "[$inst getName] drives no net"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  stage_fail "net [$net getName] has no driver"
}

# Resolve an input: the register's own output (qn), or the one inverter behind it (q)
proc input_net {register sense} {
  set inverted [output_net [find_register $register]]
  if {$sense eq "qn"} { return $inverted }
  set found {}
  foreach iterm [$inverted getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [output_net [$iterm getInst]]
    }
  }
  if {[llength $found] != 1} { stage_fail "$register has [llength $found] inverters behind it" }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}
}

# A spare is free while every input sits on its cluster's tie net and its outputs drive nothing
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc spare_clusters {} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_[0-9]+)_(.*)_[0-9]+$} [$inst getName] -> cluster kind] && $kind ne "TIELOx1"} {
      dict lappend clusters $cluster $inst
    }
  }
  if {![dict size $clusters]} { stage_fail "the layout has no spare cells" }
  return $clusters
}

# Resolve the gate list
# Sets eco_nets (name to net of every input) and eco_points (the cells whose pins the fix joins).
proc resolve_fix {} {
  global eco_inputs eco_moves eco_nets eco_points eco_move_pins
  set eco_nets [dict create]
  set eco_points {}
  dict for {name source} $eco_inputs {
    lassign $source register sense
    set net [input_net $register $sense]
    dict set eco_nets $name $net
    lappend eco_points [driver_of $net]
  }
  set eco_move_pins {}
  foreach move $eco_moves {
    lassign $move register from to
    set data_net [[[find_register $register] findITerm D] getNet]
    set select [driver_of $data_net]
    set pins {}
    foreach iterm [$select getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq [dict get $eco_nets $from]} { lappend pins $iterm }
    }
    if {![llength $pins]} { stage_fail "no input of [$select getName] in front of $register is on $from" }
    foreach iterm $pins { lappend eco_move_pins [list $iterm $from $to] }
    lappend eco_points $select
  }
}

# Rank the clusters by distance from the middle of the joined cells
proc clusters_in_reach {clusters} {
  set x 0
  set y 0
  foreach inst $::eco_points {
    lassign [centre $inst] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set middle [list [expr {$x / [llength $::eco_points]}] [expr {$y / [llength $::eco_points]}]]
  set ranked {}
  dict for {cluster insts} $clusters {
    lappend ranked [list $cluster [distance_um $middle [centre [lindex $insts 0]]]]
  }
  list $middle [lsort -real -index 1 $ranked]
}

# Map each gate onto a free spare of its kind in the nearest cluster that holds them all
proc map_gates {clusters ranked} {
  global eco_gates
  foreach entry $ranked {
    set cluster [lindex $entry 0]
    set taken [dict create]
    set mapping {}
    foreach gate $eco_gates {
      lassign $gate name kind
      set spare ""
      foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $cluster]] {
        if {[string match "${cluster}_${kind}_*" [$inst getName]] && ![dict exists $taken [$inst getName]] && [spare_free $inst]} {
          set spare $inst
          break
        }
      }
      if {$spare eq ""} break
      dict set taken [$spare getName] 1
      lappend mapping [list $name $spare]
    }
    if {[llength $mapping] == [llength $eco_gates]} { return [list $cluster $mapping] }
  }
  stage_fail "no cluster holds the fix's gates"
}
