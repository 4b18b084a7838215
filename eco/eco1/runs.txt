+test=workload
+test=workload_p1
+test=badcrc
+test=cfo +then=qam256_cfo
+test=cfo_p1
+test=multipath +then=workload_jump
+test=slip +then=pilot_b_jump,pilot_b_last,both_pilots,pilot_b_repeat
+test=latency
+test=core_reset
+test=ring
+test=faults
+test=profile
