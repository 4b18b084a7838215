// Equalizer lane
module eq_lane
  import fde_pkg::*;
(
  input  logic                   clk,
  input  logic [2*FBIN_BITS-1:0] bin,
  input  logic [31:0]            weight,
  input  logic                   pass,
  output logic [2*SYM_BITS-1:0]  result
);

  logic signed [11:0] xr;
  logic signed [11:0] xi;
  logic signed [7:0]  wr_hi;
  logic signed [7:0]  wi_hi;
  logic signed [8:0]  wr_lo;
  logic signed [8:0]  wi_lo;

  assign xr = bin[11:0];
  assign xi = bin[23:12];
  assign wr_hi = weight[15:8];
  assign wi_hi = weight[31:24];
  assign wr_lo = {1'b0, weight[7:0]};
  assign wi_lo = {1'b0, weight[23:16]};

  // multiply the bin by each weight byte
  logic signed [19:0] rr_hi;
  logic signed [19:0] ii_hi;
  logic signed [19:0] ri_hi;
  logic signed [19:0] ir_hi;
  logic signed [20:0] rr_lo;
  logic signed [20:0] ii_lo;
  logic signed [20:0] ri_lo;
  logic signed [20:0] ir_lo;
  logic signed [20:0] re_hi;
  logic signed [21:0] re_lo;
  logic signed [20:0] im_hi;
  logic signed [21:0] im_lo;

  assign rr_hi = xr * wr_hi;
  assign ii_hi = xi * wi_hi;
  assign ri_hi = xr * wi_hi;
  assign ir_hi = xi * wr_hi;
  assign rr_lo = xr * wr_lo;
  assign ii_lo = xi * wi_lo;
  assign ri_lo = xr * wi_lo;
  assign ir_lo = xi * wr_lo;

  always_ff @(posedge clk) begin
    re_hi <= rr_hi - ii_hi;
    re_lo <= rr_lo - ii_lo;
    im_hi <= ri_hi + ir_hi;
    im_lo <= ri_lo + ir_lo;
  end

  // join the byte products
  logic signed [29:0] re_hi_wide;
  logic signed [29:0] im_hi_wide;
  logic signed [29:0] re;
  logic signed [29:0] im;

  assign re_hi_wide = re_hi;
  assign im_hi_wide = im_hi;

  always_ff @(posedge clk) begin
    re <= (re_hi_wide <<< 8) + re_lo;
    im <= (im_hi_wide <<< 8) + im_lo;
  end

  // round to 14 bits and saturate
  logic signed [29:0] re_sum;
  logic signed [29:0] im_sum;
  logic signed [20:0] re_round;
  logic signed [20:0] im_round;
  logic signed [13:0] re_out;
  logic signed [13:0] im_out;

  assign re_sum = re + 30'sd256;
  assign im_sum = im + 30'sd256;
  assign re_round = re_sum >>> 9;
  assign im_round = im_sum >>> 9;
  assign re_out = (re_round > 21'sd8191) ? 14'sd8191 : (re_round < -21'sd8192) ? -14'sd8192 : re_round[13:0];
  assign im_out = (im_round > 21'sd8191) ? 14'sd8191 : (im_round < -21'sd8192) ? -14'sd8192 : im_round[13:0];
  assign result = pass ? {im_out, re_out} : '0;

endmodule
