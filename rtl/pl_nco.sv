// NCO with two phases per cycle
module pl_nco (
  input  logic               clk,
  input  logic               rst,
  input  logic               advance,
  input  logic               start,
  input  logic [23:0]        correction,
  input  logic signed [23:0] frequency,
  input  logic [9:0]         offset_0,
  input  logic [9:0]         offset_1,
  output logic [9:0]         index_0,
  output logic [9:0]         index_1,
  output logic [23:0]        start_phase
);

  logic [23:0] phase;
  logic [23:0] base;
  logic [23:0] step;
  logic [23:0] sum_0;
  logic [23:0] sum_1;

  // advance two symbols per beat
  assign step = advance ? {frequency[22:0], 1'b0} : 24'd0;

  // Add the known symbol's phase, so that the derotator removes it too.
  assign base = phase + correction;
  assign sum_0 = base + {offset_0, 14'd0};
  assign sum_1 = base + frequency + {offset_1, 14'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      index_0 <= '0;
      index_1 <= '0;
    end else begin
      phase <= phase + correction + step;
      index_0 <= sum_0[23:14];
      index_1 <= sum_1[23:14];
    end
  end

  // keep the phase of symbol 0 of the last block started
  always_ff @(posedge clk) begin
    if (rst) begin
      start_phase <= '0;
    end else if (start) begin
      start_phase <= base;
    end
  end

endmodule
