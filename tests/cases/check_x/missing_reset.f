+define+MISSING_RESET=reset_x_tb.dut.u_dm.llr_valid
