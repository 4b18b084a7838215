// Mitchell log2
module wu_log2 #(
  parameter int WIDTH = 35
) (
  input  logic [WIDTH-1:0] value,
  output logic [9:0]       result
);

  // find the leading one
  logic [5:0] lead;

  always_comb begin
    lead = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        lead = 6'(i);
      end
    end
  end

  // take the four bits below it as the fraction
  logic [WIDTH+3:0] aligned;

  assign aligned = {value, 4'b0000} >> lead;
  assign result = {lead, aligned[3:0]};

endmodule
