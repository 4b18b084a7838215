# Gallarate-FDE layout constraints of the 1250 MHz speed grade

# Leave test_mode and scan_en free, so that the flow also repairs hold on the shift paths.
set test_pins_free 1
source constraints/fde_rx_1250_func.sdc

# Scan enable
# scan_en changes only between shift and capture under the 10 ns scan clock, which spans 12.5 core periods at
# 800 ps, so its setup is timed over the whole core periods within one shift period, while its hold stays at the
# launch edge.
set scan_en_cycles [expr {int(10000.0 / $core_period)}]
set_multicycle_path -setup -start $scan_en_cycles -from [get_ports scan_en]
set_multicycle_path -hold -start [expr {$scan_en_cycles - 1}] -from [get_ports scan_en]
