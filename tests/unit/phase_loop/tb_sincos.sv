// Sine and cosine table testbench
module tb_sincos;

  logic               clk;
  logic [9:0]         index;
  logic signed [11:0] cos;
  logic signed [11:0] sin;
  logic [23:0]        expected [1024];
  int                 errors;

  sincos_rom dut (
    .clk(clk),
    .index(index),
    .cos(cos),
    .sin(sin)
  );

  // sweep every index
  initial begin
    clk = 1'b0;
    errors = 0;
    $readmemh("tests/cases/unit_phase_loop/sincos.hex", expected);
    for (int i = 0; i < 1024; i++) begin
      index = 10'(i);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if ({cos, sin} !== expected[i]) begin
        errors++;
        if (errors <= 10) begin
          $display("  index %0d: got %06h expected %06h", i, {cos, sin}, expected[i]);
        end
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL sincos_rom: %0d indices differ", errors);
    end
    $display("PASS sincos_rom: 1024 indices");
    $finish;
  end

endmodule
