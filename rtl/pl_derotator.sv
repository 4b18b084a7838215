// Derotator of one lane
module pl_derotator (
  input  logic               clk,
  input  logic signed [13:0] sample_i,
  input  logic signed [13:0] sample_q,
  input  logic signed [11:0] cos,
  input  logic signed [11:0] sin,
  output logic signed [17:0] rotated_i,
  output logic signed [17:0] rotated_q
);

  logic signed [5:0]  cos_high;
  logic signed [6:0]  cos_low;
  logic signed [5:0]  sin_high;
  logic signed [6:0]  sin_low;
  logic signed [20:0] low_sum_i;
  logic signed [20:0] low_sum_q;
  logic signed [19:0] high_i;
  logic signed [19:0] high_q;
  logic signed [14:0] low_i;
  logic signed [14:0] low_q;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  // split the table value
  assign cos_high = cos[11:6];
  assign cos_low = {1'b0, cos[5:0]};
  assign sin_high = sin[11:6];
  assign sin_low = {1'b0, sin[5:0]};

  // multiply by the conjugate
  assign low_sum_i = sample_i * cos_low + sample_q * sin_low;
  assign low_sum_q = sample_q * cos_low - sample_i * sin_low;

  // Store the low half without its six LSBs, which never carry into the kept bits.
  always_ff @(posedge clk) begin
    high_i <= sample_i * cos_high + sample_q * sin_high;
    high_q <= sample_q * cos_high - sample_i * sin_high;
    low_i <= low_sum_i[20:6];
    low_q <= low_sum_q[20:6];
  end

  // Join the halves down to 2^8, without rounding. The sum fits 20 bits, so
  // the high half is kept modulo 2^20.
  assign sum_i = high_i + 20'(low_i);
  assign sum_q = high_q + 20'(low_q);

  always_ff @(posedge clk) begin
    rotated_i <= sum_i[19:2];
    rotated_q <= sum_q[19:2];
  end

endmodule
