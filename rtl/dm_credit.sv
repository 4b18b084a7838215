// LLR credit counter
module dm_credit (
  input  logic clk_core,
  input  logic rst_core,
  input  logic llr_credit,
  input  logic take,
  output logic available
);

  logic       credit_in;
  logic [9:0] credits;

  // register the port, count credits
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      credit_in <= 1'b0;
      credits <= 10'd0;
    end else begin
      credit_in <= llr_credit;
      if (credit_in && !take) begin
        credits <= credits + 10'd1;
      end else if (!credit_in && take) begin
        credits <= credits - 10'd1;
      end
    end
  end

  assign available = credits != 10'd0;

endmodule
