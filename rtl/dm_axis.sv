// Demapper axis slice
module dm_axis (
  input  logic                clk_core,
  input  logic signed [11:0]  sample,
  input  logic [6:0]          mantissa,
  input  logic [16:0]         boundary1,
  input  logic [16:0]         boundary2,
  input  logic [16:0]         boundary3,
  input  logic [4:0]          drop3,
  input  logic [4:0]          drop4,
  input  logic [4:0]          drop5,
  output logic [4:0]          llr0,
  output logic [4:0]          llr1,
  output logic [4:0]          llr2,
  output logic [4:0]          llr3
);

  // |value| - boundary as one adder: the inverted value needs a carry of 2
  function automatic logic signed [19:0] fold(input logic signed [19:0] value, input logic [16:0] boundary);
    logic negative;
    negative = value[19];
    fold = (value ^ {20{negative}}) + ~{3'b000, boundary} + {18'd0, negative, !negative};
  endfunction

  // round half up after dropping bits, then saturate to -15..+15
  function automatic logic [4:0] round_saturate(input logic signed [19:0] value, input logic [4:0] drop);
    logic signed [19:0] halves;
    logic signed [5:0] limited;
    halves = value >>> drop;
    if (halves > 20'sd29) begin
      limited = 6'sd29;
    end else if (halves < -20'sd30) begin
      limited = -6'sd30;
    end else begin
      limited = halves[5:0];
    end
    round_saturate = 5'((limited + 6'sd1) >>> 1);
  endfunction

  logic signed [19:0] product;
  logic signed [19:0] negated;
  logic signed [19:0] folded1;
  logic signed [19:0] folded2;
  logic signed [19:0] folded3;
  logic [4:0]         early0;
  logic [4:0]         early1;
  logic [4:0]         late0;
  logic [4:0]         late1;
  logic [4:0]         late2;

  // scale the sample, the mantissa's top bit is always set
  always_ff @(posedge clk_core) begin
    product <= (20'(sample) <<< 7) + sample * signed'({1'b0, mantissa});
  end

  // fold once
  always_ff @(posedge clk_core) begin
    negated <= -product;
    folded1 <= fold(product, boundary1);
  end

  // second fold, round the first two bits
  always_ff @(posedge clk_core) begin
    early0 <= round_saturate(negated, drop3);
    early1 <= round_saturate(folded1, drop3);
    folded2 <= fold(folded1, boundary2);
  end

  // third fold, round the third bit
  always_ff @(posedge clk_core) begin
    late0 <= early0;
    late1 <= early1;
    late2 <= round_saturate(folded2, drop4);
    folded3 <= fold(folded2, boundary3);
  end

  // round the last bit
  always_ff @(posedge clk_core) begin
    llr0 <= late0;
    llr1 <= late1;
    llr2 <= late2;
    llr3 <= round_saturate(folded3, drop5);
  end

endmodule
