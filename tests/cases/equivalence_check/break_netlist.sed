# Swap the drivers of eqbin_data bits 0 and 1 in the placed netlist
s/(eqbin_data\[0\])/(eqbin_swap_tmp)/g
s/(eqbin_data\[1\])/(eqbin_data[0])/g
s/(eqbin_swap_tmp)/(eqbin_data[1])/g
