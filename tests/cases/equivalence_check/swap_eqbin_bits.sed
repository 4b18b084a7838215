# Deliberate test bug, never part of the design
# Swap the drivers of eqbin_data bits 0 and 1 at their port buffers, so the two lowest bits of the
# equalized bins leave on each other's pins.
s/(eqbin_data\[0\])/(eqbin_swap_tmp)/g
s/(eqbin_data\[1\])/(eqbin_data[0])/g
s/(eqbin_swap_tmp)/(eqbin_data[1])/g
