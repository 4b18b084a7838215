// Profile gain of one lane
module pl_gain (
  input  logic               clk,
  input  logic signed [17:0] rotated_i,
  input  logic signed [17:0] rotated_q,
  input  logic [11:0]        gain,
  output logic signed [11:0] symbol_i,
  output logic signed [11:0] symbol_q
);

  logic signed [15:0] short_i;
  logic signed [15:0] short_q;
  logic signed [6:0]  gain_high;
  logic signed [6:0]  gain_low;
  logic signed [21:0] low_product_i;
  logic signed [21:0] low_product_q;
  logic signed [21:0] high_i;
  logic signed [21:0] high_q;
  logic signed [15:0] low_i;
  logic signed [15:0] low_q;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;

  assign short_i = rotated_i[17:2];
  assign short_q = rotated_q[17:2];
  assign gain_high = {1'b0, gain[11:6]};
  assign gain_low = {1'b0, gain[5:0]};

  // multiply by both halves of the gain
  assign low_product_i = short_i * gain_low;
  assign low_product_q = short_q * gain_low;

  always_ff @(posedge clk) begin
    high_i <= short_i * gain_high;
    high_q <= short_q * gain_high;
    low_i <= low_product_i[21:6];
    low_q <= low_product_q[21:6];
  end

  // round half up and saturate
  assign sum_i = 23'(high_i) + 23'(low_i) + 23'sd16;
  assign sum_q = 23'(high_q) + 23'(low_q) + 23'sd16;
  assign rounded_i = sum_i[22:5];
  assign rounded_q = sum_q[22:5];

  always_ff @(posedge clk) begin
    symbol_i <= saturate(rounded_i);
    symbol_q <= saturate(rounded_q);
  end

  function automatic logic signed [11:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'sd2047;
    end
    if (value < -18'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

endmodule
