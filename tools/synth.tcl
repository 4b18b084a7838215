# Gallarate-FDE synthesis script

set threads $env(SYNTH_THREADS)
set out $env(SYNTH_OUT)
file mkdir $out

# Read libraries
read_liberty -dont_use $env(SYNTH_DONT_USE) $env(SYNTH_LIBS)
read_liberty $env(SYNTH_MACRO_LIBS)
read_lef $env(SYNTH_LEFS)
set_thread_count $threads

# Read RTL
read_rtl -top $env(SYNTH_TOP) -unit_per_file $env(SYNTH_RTL)

# Keep registers and their polarity
# Sign-off pairs registers with the RTL by name, so none is joined or dropped, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Synthesize
# Where SYNTH_LIKE names the choices of an earlier synthesis, operators whose text is unchanged are built as they
# were then, so that an ECO's netlist keeps the release's form outside the change.
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
  synthesize -stages $out/stages -like $env(SYNTH_LIKE)
} else {
  synthesize -stages $out/stages
}
report_choices > $out/choices.txt
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt

# Write netlist
write_netlist $out/fde_rx.v
write_register_record $out/registers.tsv
