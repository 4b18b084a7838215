// Clock dividers
module fde_clk (
  input  logic clk_core,
  input  logic rst_core,
  input  logic test_mode,
  output logic clk_half,
  output logic clk_qtr,
  output logic half_phase,
  output logic qtr_phase
);

  logic [1:0] div_count;
  logic       half_enable;
  logic       qtr_enable;

  // count core cycles
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      div_count <= 2'd0;
      qtr_phase <= 1'b0;
    end else begin
      div_count <= div_count + 2'd1;
      qtr_phase <= (div_count == 2'd2);
    end
  end

  assign half_phase = div_count[0];

  // Keep both gates open during the core reset. The counter is held at 0
  // then, and the resets retimed on clk_half and clk_qtr need their edges.
  assign half_enable = half_phase | rst_core;
  assign qtr_enable = qtr_phase | rst_core;

  // divided clocks
  clock_gate u_half_gate (
    .clk         (clk_core),
    .enable      (half_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_half)
  );

  clock_gate u_qtr_gate (
    .clk         (clk_core),
    .enable      (qtr_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_qtr)
  );

endmodule
