# Gallarate-FDE functional constraints of the 1250 MHz speed grade
# Every time below follows from core_period: the divided clocks, the uncertainties, the port budgets and the
# bounds of the crossings. Clocks, exceptions and budgets are those of release 1.0 and 1.1.

source /opt/signoff/sdc.tcl

set core_period 800.0
set half_period [expr {2 * $core_period}]
set qtr_period [expr {4 * $core_period}]
set ring_period 10000.0

# Round 3% of a period up to the next 0.1 ps, so the sign-off limit is never undercut by rounding.
proc setup_margin {period} { expr {ceil(0.03 * $period * 10.0) / 10.0} }

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [setup_margin $core_period] [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# clk_half and clk_qtr
# Both are created on the outputs of the divider clock gates, whose rising edges are clk_core edges.
set half_gate [get_pins -of_objects [get_cells -hierarchical *u_half_gate?u_icg] -filter "direction == output"]
set qtr_gate [get_pins -of_objects [get_cells -hierarchical *u_qtr_gate?u_icg] -filter "direction == output"]
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} $half_gate
create_generated_clock -name clk_qtr -source [get_ports clk_core] -edges {1 2 9} $qtr_gate
set_clock_uncertainty -setup [setup_margin $half_period] [get_clocks clk_half]
set_clock_uncertainty -hold 8.0 [get_clocks clk_half]
set_clock_uncertainty -setup [setup_margin $qtr_period] [get_clocks clk_qtr]
set_clock_uncertainty -hold 8.0 [get_clocks clk_qtr]

# clk_ring
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup [setup_margin $ring_period] [get_clocks clk_ring]
set_clock_uncertainty -hold 8.0 [get_clocks clk_ring]

# Mode
# Functional mode leaves the divider gates to their enables and holds the scan muxes on their data inputs.
if {![info exists test_pins_free] || !$test_pins_free} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have a typical view only, so their delays carry a 10% derate of their own.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
# The timing model is written without the driving cell, which would be counted into each of its arcs.
if {![info exists model_ports] || !$model_ports} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]
set_load 20.0 [get_ports {llr_valid llr_sof llr_data[*]}]
set_load 10.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 10.0 [get_ports {prof_valid prof_data[*] prof_phase}]

# Transform engine, 40% of the core period outside
set core_outside [at_mean_arrival clk_core]
set engine_inputs [get_ports {fbin_valid fbin_sob fbin_sof fbin_data[*] tsym_valid tsym_sob tsym_data[*]}]
set engine_outputs [get_ports {eqbin_valid eqbin_sob eqbin_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $engine_inputs
set_input_delay {*}$core_outside -min 0.0 $engine_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $engine_outputs
set_output_delay {*}$core_outside -min 0.0 $engine_outputs

# Decoder, 50% of the core period outside
set decoder_inputs [get_ports llr_credit]
set decoder_outputs [get_ports {llr_valid llr_sof llr_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $decoder_inputs
set_input_delay {*}$core_outside -min 0.0 $decoder_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $decoder_outputs
set_output_delay {*}$core_outside -min 0.0 $decoder_outputs

# Profile report, 45% of the quarter-rate period outside
set qtr_outside [at_mean_arrival clk_qtr]
set report_outputs [get_ports {prof_valid prof_data[*]}]
set_output_delay {*}$qtr_outside -max [expr {0.45 * $qtr_period}] $report_outputs
set_output_delay {*}$qtr_outside -min 0.0 $report_outputs

# prof_phase is a clk_core register, so its 45% is of the core period.
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports prof_phase]
set_output_delay {*}$core_outside -min 0.0 [get_ports prof_phase]

# Register ring, 50% of the ring period outside
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports, 40% outside
# Chain 7 runs on clk_ring and chains 0 to 6 on clk_core.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Test controls
# The layout flow leaves test_mode and scan_en free, so that its repair sees the shift paths. They then get the
# budget of a clk_core input.
if {[info exists test_pins_free] && $test_pins_free} {
  set test_inputs [get_ports {test_mode scan_en}]
  set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $test_inputs
  set_input_delay {*}$core_outside -min 0.0 $test_inputs
}

# Pilot holding register, clk_core to clk_half
# The holding register loads only on a core edge that is also a clk_half edge, so at the 2:1 ratio it is still
# for both core cycles of the half-rate cycle that samples it. Its phase field also carries the phase advance
# into clk_half. Setup is timed over two clk_core periods, and hold stays at the launch edge.
set holding_register [get_cells {u_wu.hold_*}]
set_multicycle_path -setup -start 2 -from $holding_register -to [get_clocks clk_half]
set_multicycle_path -hold -start 1 -from $holding_register -to [get_clocks clk_half]

# Estimate writes, clk_half to the estimate macros
# Write address and data leave at a clk_half edge and are written at the next one, two core periods later at
# the 2:1 ratio. The write enable is made on clk_core and stays single cycle, as do the read addresses.
set estimate_sources [get_cells {u_wu.stage_beat[4]* u_wu.u_bin_*.est4_*}]
set estimate_pins [get_pins {*u_est_*?u_macro/addr_in* *u_est_*?u_macro/wd_in*}]
set_multicycle_path -setup -end 2 -from $estimate_sources -to $estimate_pins
set_multicycle_path -hold -end 1 -from $estimate_sources -to $estimate_pins

# SNR history writes, clk_half to the SNR macros
# As for the estimates, the write address and data of the 2:1 domain stand still for two core periods.
set history_sources [get_cells {u_wu.stage_beat[6]* u_wu.u_bin_*.hist_new*}]
set history_pins [get_pins {*u_snr_*?u_macro/addr_in* *u_snr_*?u_macro/wd_in*}]
set_multicycle_path -setup -end 2 -from $history_sources -to $history_pins
set_multicycle_path -hold -end 1 -from $history_sources -to $history_pins

# Weight writes, clk_half to the shadow weight bank
# The weight and its address leave at a clk_half edge and are written into the shadow bank at the next one,
# two core periods later at the 2:1 ratio. The active bank's read address is a clk_core path and stays single cycle.
set weight_sources [get_cells {u_wu.stage_beat[16]* u_wu.u_bin_*.weight*}]
set weight_pins [get_pins {*u_wgt_*?u_macro/addr_in* *u_wgt_*?u_macro/wd_in*}]
set_multicycle_path -setup -end 2 -from $weight_sources -to $weight_pins
set_multicycle_path -hold -end 1 -from $weight_sources -to $weight_pins

# Resets
# Both resets are asynchronous to every clock and enter through a reset synchronizer, so they are bounded by
# a delay limit instead of a port budget, and their hold is not checked. The zero input delay on each reset's
# own clock only gives the port an arrival for the limit to time from.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
set_max_delay [expr {0.60 * $core_period}] -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay [expr {0.50 * $ring_period}] -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# Ring crossings
# The ring handshake passes a level request and acknowledge through two-flop synchronizers, and the data is held
# while the request is high. One core period between any ring and core register keeps the held data ahead of
# its synchronized request in both directions. Hold between the unrelated clocks is not checked.
set core_domain [get_clocks {clk_core clk_half clk_qtr}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to $core_domain
set_max_delay $core_period -ignore_clock_latency -from $core_domain -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to $core_domain
set_false_path -hold -from $core_domain -to [get_clocks clk_ring]
