# Flow constraints naming a missing register

source constraints/fde_rx_flow.sdc

# Hold a register that the design does not have
set_multicycle_path -setup 2 -from [get_cells {u_wu.missing_register*}]
