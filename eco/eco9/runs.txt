+test=workload +then=pilot_b_held,pilot_a_held,pilot_a_end
+test=workload_p1 +then=echo_quiet,two_path_quarter,zero_scale_llr,zero_scale_llr_64
+test=badcrc +then=first_pilot_b,first_pilot_a,one_block_jump,three_block_jump
+test=cfo +then=qam256_cfo,snr_init_0,two_path_floor,slip_reset_loop_12
+test=cfo_p1 +then=first_pilot_b_p1,frame_0_qam256,frame_0_qam256_long,frame_0_qam64
+test=multipath +then=workload_jump,check_pilot_b,slip_one_block,slip_uw,slip_default_loop,slip_header_three,slip_header_filler
+test=slip +then=pilot_b_jump,pilot_b_last,both_pilots,pilot_b_repeat,pilot_a_cut
+test=latency +then=jump_one_block_1024,jump_three_blocks_640,slip_reset_loop,reset_loop_offset
+test=core_reset
+test=ring
+test=faults
+test=profile +then=first_cut_a,check_cut_b,quarter_a16_qam64,quarter_a16_qam256,quarter_a13_multipath
