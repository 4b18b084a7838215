// Profile copies of the phase loop
module pl_profile
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  profile_t    prof_word,
  input  logic        prof_load,
  input  logic        switch_slicer,
  input  logic        switch_detector,
  output logic [18:0] thresholds [7],
  output logic [6:0]  enable,
  output logic [11:0] gain,
  output logic [3:0]  data_shift
);

  localparam logic [11:0] RESET_STEP = 12'd724;
  localparam logic [11:0] RESET_GAIN = 12'd91;
  localparam logic [15:0] RESET_BASE = 16'((int'(RESET_STEP) * 2047) >> 7);

  logic [11:0]  shadow_step;
  logic [11:0]  shadow_gain;
  logic [2:0]   shadow_pd_shift;
  modulation_t  shadow_modulation;
  logic [22:0]  shadow_scaled;
  logic [15:0]  shadow_base;
  logic [3:0]   shadow_data_shift;
  logic [15:0]  base;
  logic [17:0]  triple;
  logic [18:0]  quintuple;
  logic [18:0]  septuple;
  logic         levels_4;
  logic         levels_8;
  logic         levels_16;

  // load the shadow copy
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_step <= RESET_STEP;
      shadow_gain <= RESET_GAIN;
      shadow_pd_shift <= 3'd0;
      shadow_modulation <= MOD_QPSK;
    end else if (prof_load) begin
      shadow_step <= prof_word.step;
      shadow_gain <= prof_word.gain;
      shadow_pd_shift <= prof_word.pd_shift;
      shadow_modulation <= prof_word.modulation;
    end
  end

  // Scale twice the step by the table amplitude 2047, in slicer LSB (2^8).
  assign shadow_scaled = shadow_step * 11'd2047;
  assign shadow_base = shadow_scaled[22:7];

  // Add one to the detector shift per modulation order. This keeps the
  // decision-directed loop gain within 0.7 to 0.82 of the data-aided one.
  assign shadow_data_shift = 4'(shadow_modulation) + 4'd1 + 4'(shadow_pd_shift);

  // switch the slicer and gain copies
  always_ff @(posedge clk) begin
    if (rst) begin
      base <= RESET_BASE;
      triple <= 18'(3 * RESET_BASE);
      quintuple <= 19'(5 * RESET_BASE);
      septuple <= 19'(7 * RESET_BASE);
      levels_4 <= 1'b0;
      levels_8 <= 1'b0;
      levels_16 <= 1'b0;
      gain <= RESET_GAIN;
    end else if (switch_slicer) begin
      base <= shadow_base;
      triple <= 18'(shadow_base) + {shadow_base, 1'b0};
      quintuple <= 19'(shadow_base) + {shadow_base, 2'b0};
      septuple <= {shadow_base, 3'b0} - 19'(shadow_base);
      levels_4 <= shadow_modulation != MOD_QPSK;
      levels_8 <= shadow_modulation == MOD_QAM64 || shadow_modulation == MOD_QAM256;
      levels_16 <= shadow_modulation == MOD_QAM256;
      gain <= shadow_gain;
    end
  end

  // spread the thresholds
  assign thresholds[0] = 19'(base);
  assign thresholds[1] = {2'b0, base, 1'b0};
  assign thresholds[2] = 19'(triple);
  assign thresholds[3] = {1'b0, base, 2'b0};
  assign thresholds[4] = quintuple;
  assign thresholds[5] = {triple, 1'b0};
  assign thresholds[6] = septuple;

  // enable the levels
  assign enable = {levels_16, levels_16, levels_16, levels_16, levels_8, levels_8, levels_4};

  // switch the detector copy
  always_ff @(posedge clk) begin
    if (rst) begin
      data_shift <= 4'd1;
    end else if (switch_detector) begin
      data_shift <= shadow_data_shift;
    end
  end

endmodule
