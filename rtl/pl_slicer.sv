// Slicer of one lane
module pl_slicer (
  input  logic               clk,
  input  logic signed [17:0] rotated_i,
  input  logic signed [17:0] rotated_q,
  input  logic [18:0]        thresholds [7],
  input  logic [6:0]         enable,
  output logic [2:0]         level_i,
  output logic [2:0]         level_q,
  output logic signed [13:0] coarse_i,
  output logic signed [13:0] coarse_q
);

  logic [16:0] magnitude_i;
  logic [16:0] magnitude_q;
  logic [6:0]  above_i;
  logic [6:0]  above_q;

  // Take the magnitude in ones' complement, which is symmetric about zero.
  assign magnitude_i = rotated_i[16:0] ^ {17{rotated_i[17]}};
  assign magnitude_q = rotated_q[16:0] ^ {17{rotated_q[17]}};

  // compare with the thresholds
  for (genvar m = 0; m < 7; m++) begin : g_compare
    assign above_i[m] = enable[m] && {2'b0, magnitude_i} >= thresholds[m];
    assign above_q[m] = enable[m] && {2'b0, magnitude_q} >= thresholds[m];
  end

  // encode the level
  always_ff @(posedge clk) begin
    level_i[2] <= above_i[3];
    level_i[1] <= (above_i[1] && !above_i[3]) || above_i[5];
    level_i[0] <= (above_i[0] && !above_i[1]) || (above_i[2] && !above_i[3]) || (above_i[4] && !above_i[5]) || above_i[6];
    level_q[2] <= above_q[3];
    level_q[1] <= (above_q[1] && !above_q[3]) || above_q[5];
    level_q[0] <= (above_q[0] && !above_q[1]) || (above_q[2] && !above_q[3]) || (above_q[4] && !above_q[5]) || above_q[6];
    coarse_i <= rotated_i[17:4];
    coarse_q <= rotated_q[17:4];
  end

endmodule
