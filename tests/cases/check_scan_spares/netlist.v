module fde_rx (scan_in, scan_out);
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire tie;
 wire stage_0;
 wire stage_1;

 TIELOx1_ASAP7_75t_L spare_0_TIELOx1_0 (.L(tie));
 SDFHx1_ASAP7_75t_L \u_eq.first  (.CLK(tie),
    .D(tie),
    .QN(stage_0),
    .SE(tie),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L spare_0_SDFHx1_1 (.CLK(tie),
    .D(tie),
    .QN(stage_1),
    .SE(tie),
    .SI(stage_0));
 SDFHx1_ASAP7_75t_L spare_0_SDFHx1_2 (.CLK(tie),
    .D(tie),
    .SE(tie),
    .SI(tie));
 assign scan_out[0] = stage_1;
endmodule
