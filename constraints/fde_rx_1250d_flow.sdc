# Gallarate-FDE layout constraints of the 1250 MHz speed grade, fourth layout

# Leave test_mode and scan_en free, so that the flow also repairs hold on the shift paths.
set test_pins_free 1
source constraints/fde_rx_1250_func.sdc

# Scan enable
# The shift mode times scan_en on both shift clocks from the mean clock arrival. It takes a minimum delay on
# clk_ring here as well, so that its hold into the chain 7 registers is timed and repaired, which the ring
# crossings' hold exception hides on clk_core.
set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_en]

# scan_en changes only between shift and capture under the 10 ns shift clock. Its setup into every register is
# bounded by the 60% of the shift period that the block has, which replaces the ring crossings' bound of one
# core period. No multicycle is used, so its hold stays at the launch edge as in the shift mode.
set shift_period 10000.0
set_max_delay [expr {0.60 * $shift_period}] -from [get_ports scan_en]
