# Gallarate-FDE layout constraints

# Leave test_mode and scan_en free, so that the flow also repairs hold on the shift paths.
set test_pins_free 1
source constraints/fde_rx_func.sdc

# Scan enable
# scan_en changes only between shift and capture under the 10 ns scan clock, which spans more than 11 core
# periods, so its setup is timed over 11 launching core periods while its hold stays at the launch edge.
set_multicycle_path -setup -start 11 -from [get_ports scan_en]
set_multicycle_path -hold -start 10 -from [get_ports scan_en]
