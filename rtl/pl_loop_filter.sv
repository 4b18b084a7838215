// Loop filter and frequency integrator
module pl_loop_filter (
  input  logic               clk,
  input  logic               rst,
  input  logic               loop_open,
  input  logic signed [18:0] error_0,
  input  logic signed [18:0] error_1,
  input  logic [4:0]         proportional_shift,
  input  logic [4:0]         integral_shift,
  output logic [23:0]        correction,
  output logic signed [23:0] frequency
);

  logic signed [19:0] error;
  logic signed [27:0] scaled;
  logic signed [27:0] proportional;
  logic signed [27:0] integral;
  logic signed [31:0] integrator;

  // add the lanes and scale
  assign error = 20'(error_0) + 20'(error_1);
  assign scaled = {error, 8'b0};
  assign proportional = scaled >>> proportional_shift;
  assign integral = scaled >>> integral_shift;

  // correct the phase
  always_ff @(posedge clk) begin
    if (rst || loop_open) begin
      correction <= '0;
    end else begin
      correction <= proportional[23:0];
    end
  end

  // integrate the frequency
  always_ff @(posedge clk) begin
    if (rst) begin
      integrator <= '0;
    end else if (!loop_open) begin
      integrator <= integrator + 32'(integral);
    end
  end

  // register the frequency
  always_ff @(posedge clk) begin
    if (rst) begin
      frequency <= '0;
    end else begin
      frequency <= integrator[31:8];
    end
  end

endmodule
