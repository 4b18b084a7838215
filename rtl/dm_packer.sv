// LLR word packer
module dm_packer (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [1:0]  modulation,
  input  logic [79:0] beat_llrs,
  output logic        word_valid,
  output logic        word_sof,
  output logic [79:0] word_data
);

  logic [4:0]  axis_llr [16];
  logic [4:0]  ordered [16];
  logic [19:0] incoming [4];
  logic [19:0] window [7];
  logic [19:0] held [3];
  logic [1:0]  fill;
  logic        sof_pending;
  logic [2:0]  groups;
  logic [2:0]  total;
  logic        emit;

  // unpack the beat, LLR i of axis a sits in slot 4a+i
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      axis_llr[j] = beat_llrs[5*j +: 5];
    end
  end

  // put the beat's 4q LLRs in word order
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      ordered[j] = 5'd0;
      case (modulation)
        2'd0: begin
          if (j < 4) begin
            ordered[j] = axis_llr[4*(j%4)];
          end
        end
        2'd1: begin
          if (j < 8) begin
            ordered[j] = axis_llr[4*((j/2)%4) + j%2];
          end
        end
        2'd2: begin
          if (j < 12) begin
            ordered[j] = axis_llr[4*((j/3)%4) + j%3];
          end
        end
        default: begin
          ordered[j] = axis_llr[j];
        end
      endcase
    end
    for (int g = 0; g < 4; g++) begin
      incoming[g] = {ordered[4*g+3], ordered[4*g+2], ordered[4*g+1], ordered[4*g]};
    end
  end

  // place the new groups of four behind the held ones
  always_comb begin
    for (int g = 0; g < 7; g++) begin
      window[g] = 20'd0;
      for (int f = 0; f < 4; f++) begin
        if (fill == 2'(f)) begin
          if (g < f) begin
            window[g] = held[g];
          end else if (g - f < 4) begin
            window[g] = incoming[g-f];
          end
        end
      end
    end
  end

  assign groups = {1'b0, modulation} + 3'd1;
  assign total = {1'b0, fill} + groups;
  assign emit = beat_valid && total[2];

  // hold the remainder
  always_ff @(posedge clk_core) begin
    if (beat_valid) begin
      for (int g = 0; g < 3; g++) begin
        held[g] <= total[2] ? window[g+4] : window[g];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fill <= 2'd0;
      sof_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (beat_valid) begin
        fill <= total[1:0];
      end
      if (emit) begin
        sof_pending <= 1'b0;
      end else if (beat_valid && beat_first) begin
        sof_pending <= 1'b1;
      end
      word_valid <= emit;
    end
  end

  // register the word, no reset because it is read only with word_valid
  always_ff @(posedge clk_core) begin
    word_sof <= sof_pending || beat_first;
    word_data <= {window[3], window[2], window[1], window[0]};
  end

endmodule
