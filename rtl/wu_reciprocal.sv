// Pipelined reciprocal
module wu_reciprocal (
  input  logic        clk,
  input  logic [11:0] mantissa,
  output logic [12:0] quotient
);

  // take floor(2^23 / mantissa) in 13 restoring steps, three or two a stage
  localparam int STAGES = 5;

  function automatic int steps(input int stage);
    return (stage < 3) ? 3 : 2;
  endfunction

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [11:0] divisor;
    logic [11:0] remainder;
    logic [12:0] partial;
    logic [11:0] rem_out;
    logic [12:0] quo_out;

    // take the stage inputs
    if (s == 0) begin : g_first
      assign divisor = mantissa;
      assign remainder = 12'd1024;
      assign partial = '0;
    end else begin : g_later
      always_ff @(posedge clk) begin
        divisor <= g_stage[s-1].divisor;
        remainder <= g_stage[s-1].rem_out;
        partial <= g_stage[s-1].quo_out;
      end
    end

    // subtract where the doubled remainder allows
    always_comb begin
      logic [12:0] doubled;
      rem_out = remainder;
      quo_out = partial;
      for (int i = 0; i < steps(s); i++) begin
        doubled = {rem_out, 1'b0};
        quo_out = {quo_out[11:0], 1'b0};
        if (doubled >= {1'b0, divisor}) begin
          doubled = doubled - {1'b0, divisor};
          quo_out[0] = 1'b1;
        end
        rem_out = doubled[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    quotient <= g_stage[STAGES-1].quo_out;
  end

endmodule
