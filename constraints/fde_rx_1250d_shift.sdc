# Gallarate-FDE scan shift constraints of the 1250 MHz speed grade, fourth layout

source /opt/signoff/sdc.tcl

set shift_period 10000.0

# Round 3% of a period up to the next 0.1 ps, so the sign-off limit is never undercut by rounding.
proc setup_margin {period} { expr {ceil(0.03 * $period * 10.0) / 10.0} }

# clk_core
# The divider gates are held open, so clk_core reaches the half-rate and quarter-rate registers unchanged.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup [setup_margin $shift_period] [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]
set_clock_uncertainty -setup [setup_margin $shift_period] [get_clocks clk_ring]
set_clock_uncertainty -hold 8.0 [get_clocks clk_ring]

# Mode
# Shift opens the divider gates. scan_en is left free and timed as an input below, so the scan flops' and FIFO
# row gates' test enables are checked, and the capture paths between shifts are timed at the shift clock too.
set_case_analysis 1 [get_ports test_mode]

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
set_load 10.0 [all_outputs]

# Scan chains 0 to 6, 40% outside
set core_outside [at_mean_arrival clk_core]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $shift_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $shift_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Scan chain 7, 40% outside
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max [expr {0.40 * $shift_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {0.40 * $shift_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Scan enable, 40% outside
# scan_en reaches the registers of both clocks, so it carries the budget of each. The ring crossings below then
# bound its path to the other clock's registers, and each register's own clock times its setup and hold.
set_input_delay {*}$core_outside -max [expr {0.40 * $shift_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max [expr {0.40 * $shift_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_en]

# Functional ports, 40% outside
# Their registers shift like any other, so the ports keep the budget of their own clock.
set core_inputs [get_ports {fbin_valid fbin_sob fbin_sof fbin_data[*] tsym_valid tsym_sob tsym_data[*] llr_credit}]
set core_outputs [get_ports {eqbin_valid eqbin_sob eqbin_data[*] llr_valid llr_sof llr_data[*] prof_valid prof_data[*] prof_phase}]
set_input_delay {*}$core_outside -max [expr {0.40 * $shift_period}] $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $shift_period}] $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max [expr {0.40 * $shift_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.40 * $shift_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Resets
# Both resets are asynchronous to every clock and enter through a reset synchronizer, so they are bounded by
# a delay limit instead of a port budget, and their hold is not checked. The zero input delay on each reset's
# own clock only gives the port an arrival for the limit to time from.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
set_max_delay [expr {0.50 * $shift_period}] -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay [expr {0.50 * $shift_period}] -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# Ring crossings
# The functional handshake between the ring and core registers still crosses between the two unrelated shift
# clocks. No scan chain crosses, so a bound of one shift period covers the crossing, and its hold is not checked.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
