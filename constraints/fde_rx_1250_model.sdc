# Gallarate-FDE timing model constraints of the 1250 MHz speed grade

set model_ports 1
source constraints/fde_rx_1250_func.sdc
