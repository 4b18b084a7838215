+test=workload
+test=workload_p1
+test=badcrc +then=first_pilot_b,first_pilot_a
+test=cfo +then=qam256_cfo,snr_init_0
+test=cfo_p1 +then=first_pilot_b_p1
+test=multipath +then=workload_jump,check_pilot_b
+test=slip +then=pilot_b_jump,pilot_b_last,both_pilots,pilot_b_repeat,pilot_a_cut
+test=latency
+test=core_reset
+test=ring
+test=faults
+test=profile +then=first_cut_a,check_cut_b
