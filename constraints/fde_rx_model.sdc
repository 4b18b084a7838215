# Gallarate-FDE timing model constraints

set model_ports 1
source constraints/fde_rx_func.sdc
