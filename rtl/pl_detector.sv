// Phase detector of one lane
module pl_detector (
  input  logic               clk,
  input  logic               rst,
  input  logic               valid,
  input  logic               known,
  input  logic [2:0]         level_i,
  input  logic [2:0]         level_q,
  input  logic signed [13:0] coarse_i,
  input  logic signed [13:0] coarse_q,
  output logic signed [18:0] error
);

  logic signed [4:0]  decision_i;
  logic signed [4:0]  decision_q;
  logic signed [18:0] error_decided;
  logic [12:0]        magnitude_i;
  logic [12:0]        magnitude_q;
  logic [13:0]        magnitude_sum;
  logic signed [14:0] error_known;

  // form the decided point
  assign decision_i = coarse_i[13] ? -signed'({1'b0, level_i, 1'b1}) : signed'({1'b0, level_i, 1'b1});
  assign decision_q = coarse_q[13] ? -signed'({1'b0, level_q, 1'b1}) : signed'({1'b0, level_q, 1'b1});
  assign error_decided = coarse_q * decision_i - coarse_i * decision_q;

  // Compare a known symbol, whose phase the NCO removed, with the positive I
  // axis. Behind the Q axis the error keeps growing, to cover the full circle.
  assign magnitude_i = coarse_i[12:0] ^ {13{coarse_i[13]}};
  assign magnitude_q = coarse_q[12:0] ^ {13{coarse_q[13]}};
  assign magnitude_sum = magnitude_i + magnitude_q;
  assign error_known = !coarse_i[13] ? 15'(coarse_q) : (!coarse_q[13] ? signed'({1'b0, magnitude_sum}) : ~signed'({1'b0, magnitude_sum}));

  always_ff @(posedge clk) begin
    if (rst || !valid) begin
      error <= '0;
    end else if (known) begin
      error <= 19'(error_known);
    end else begin
      error <= error_decided;
    end
  end

endmodule
