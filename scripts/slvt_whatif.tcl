# Gallarate-FDE SLVT what-if

source $env(FLOW_DIR)/common.tcl
set mode $env(PATHS_MODE)
set corner $env(PATHS_CORNER)
set swap_list $env(WHATIF_LIST)

# Load the final layout at one corner, and the SLVT views beside the layout's
puts "Loading $env(INPUT_ODB) at $corner in $mode"
read_views
read_db $env(INPUT_ODB)
read_lef $env(WHATIF_SLVT_LEF)
if {![file readable $env(PATHS_SPEF)]} { stage_fail "no parasitics at $env(PATHS_SPEF)" }
read_spef $env(PATHS_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Report the worst setup and hold and the near endpoints of clk_core
proc report_state {label} {
  set limit [expr {0.1 * [get_property [get_clocks clk_core] period]}]
  set setup [get_property [lindex [find_timing_paths -path_delay max -path_group clk_core -group_path_count 1] 0] slack]
  set near [llength [find_timing_paths -path_delay max -path_group clk_core -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit]]
  set hold [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
  set hold_path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  puts [format "whatif %-2s %-5s %-8s setup clk_core %7.1f ps, %d endpoints under %.0f ps, worst hold %6.1f ps at %s" \
    $::corner $::mode $label $setup $near $limit $hold [get_full_name [get_property $hold_path endpoint]]]
}
report_state before

# Choose the cells to swap at SS
# Each clk_core endpoint within a tenth of the period gives the gates of its worst path. Registers, macros and
# cells without an SLVT twin keep their flavour.
if {$corner eq "SS" && $mode eq "func"} {
  set limit [expr {0.1 * [get_property [get_clocks clk_core] period]}]
  set chosen [dict create]
  foreach path [find_timing_paths -path_delay max -path_group clk_core -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$slash < 0} continue
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [$inst isBlock]} continue
      dict set chosen [$inst getName] $master
    }
  }
  set file [open $swap_list w]
  dict for {name master} $chosen { puts $file "$name\t$master" }
  close $file
  puts "whatif: [dict size $chosen] gates on the worst paths of the near endpoints, written to $swap_list"
}

# Swap the chosen cells to SLVT
set file [open $swap_list]
set swapped 0
set kept 0
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name master
  regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin
  if {$twin eq $master || ![llength [get_lib_cells -quiet */$twin]]} {
    incr kept
    continue
  }
  if {![replace_cell [get_cells $name] $twin]} { stage_fail "$name could not take $twin" }
  incr swapped
}
close $file
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]
      && ![string match FILLER* [[$inst getMaster] getName]]} { incr cells }
}
puts [format "whatif: %d cells swapped to SLVT, %.1f%% of %d, %d without a twin kept" $swapped \
  [expr {100.0 * $swapped / $cells}] $cells $kept]
report_state swapped
