// Sine and cosine table
module sincos_rom (
  input  logic               clk,
  input  logic [9:0]         index,
  output logic signed [11:0] cos,
  output logic signed [11:0] sin
);

`include "sincos_table.svh"

  logic [1:0]         quadrant;
  logic               upper;
  logic [7:0]         address;
  logic [10:0]        table_cos;
  logic [10:0]        table_sin;
  logic signed [11:0] quarter_c;
  logic signed [11:0] quarter_s;
  logic signed [11:0] cos_next;
  logic signed [11:0] sin_next;

  // mirror the upper eighth
  assign quadrant = index[9:8];
  assign upper = index[7];
  assign address = upper ? 8'd0 - index[7:0] : index[7:0];

  // look up both values
  assign table_cos = address[7] ? DIAGONAL : eighth_cos(address[6:0]);
  assign table_sin = address[7] ? DIAGONAL : eighth_sin(address[6:0]);
  assign quarter_c = {1'b0, upper ? table_sin : table_cos};
  assign quarter_s = {1'b0, upper ? table_cos : table_sin};

  // fold the quadrant
  always_comb begin
    case (quadrant)
      2'd0: begin
        cos_next = quarter_c;
        sin_next = quarter_s;
      end
      2'd1: begin
        cos_next = -quarter_s;
        sin_next = quarter_c;
      end
      2'd2: begin
        cos_next = -quarter_c;
        sin_next = -quarter_s;
      end
      default: begin
        cos_next = quarter_s;
        sin_next = -quarter_c;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    cos <= cos_next;
    sin <= sin_next;
  end

endmodule
