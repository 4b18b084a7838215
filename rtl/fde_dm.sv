// Soft demapper
module fde_dm
  import fde_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 scan_en,
  input  logic                 rst_core,

  input  logic                 dm_valid,
  input  logic                 dm_sob,
  input  logic [1:0]           dm_type,
  input  logic                 dm_first,
  input  logic [47:0]          dm_sym,
  input  logic [7:0]           dm_scale,

  input  logic [31:0]          prof_word,
  input  logic                 prof_load,

  input  logic [15:0]          cfg_dm,
  output logic [15:0]          sts_dm,

  output logic                 llr_valid,
  output logic                 llr_sof,
  output logic [LLR_WIDTH-1:0] llr_data,
  input  logic                 llr_credit
);

  // round(128 * 2^(f/16)) - 128
  function automatic logic [6:0] mantissa_of(input logic [3:0] fraction);
    case (fraction)
      4'd0:    mantissa_of = 7'd0;
      4'd1:    mantissa_of = 7'd6;
      4'd2:    mantissa_of = 7'd12;
      4'd3:    mantissa_of = 7'd18;
      4'd4:    mantissa_of = 7'd24;
      4'd5:    mantissa_of = 7'd31;
      4'd6:    mantissa_of = 7'd38;
      4'd7:    mantissa_of = 7'd45;
      4'd8:    mantissa_of = 7'd53;
      4'd9:    mantissa_of = 7'd61;
      4'd10:   mantissa_of = 7'd69;
      4'd11:   mantissa_of = 7'd78;
      4'd12:   mantissa_of = 7'd87;
      4'd13:   mantissa_of = 7'd97;
      4'd14:   mantissa_of = 7'd107;
      default: mantissa_of = 7'd117;
    endcase
  endfunction

  // 16 log2(3 / (2 (M - 1))) + 48, in Q4.4
  function automatic logic signed [8:0] modulation_offset(input logic [1:0] modulation);
    case (modulation)
      MOD_QPSK:  modulation_offset = 9'sd32;
      MOD_QAM16: modulation_offset = -9'sd5;
      MOD_QAM64: modulation_offset = -9'sd38;
      default:   modulation_offset = -9'sd71;
    endcase
  endfunction

  profile_t          profile_in;
  logic signed [8:0] offset_in;
  logic [1:0]        shadow_modulation;
  logic signed [8:0] shadow_offset;
  logic [1:0]        active_modulation;
  logic signed [8:0] active_offset;
  logic              switch_profile;
  logic [1:0]        beat_modulation;
  logic signed [8:0] beat_offset;
  logic [7:0]        beat_count;
  logic [7:0]        beat_index;
  logic              payload;
  logic signed [9:0] exponent_sum;
  logic signed [9:0] exponent;
  logic signed [9:0] octave;

  // pipeline stages 1 to 6
  logic              valid1;
  logic              valid2;
  logic              valid3;
  logic              valid4;
  logic              valid5;
  logic              valid6;
  logic              first1;
  logic              first2;
  logic              first3;
  logic              first4;
  logic              first5;
  logic              first6;
  logic [1:0]        modulation1;
  logic [1:0]        modulation2;
  logic [1:0]        modulation3;
  logic [1:0]        modulation4;
  logic [1:0]        modulation5;
  logic [1:0]        modulation6;
  logic [6:0]        mantissa1;
  logic [6:0]        mantissa2;
  logic [6:0]        mantissa3;
  logic [6:0]        mantissa4;
  logic [4:0]        drop1;
  logic [4:0]        drop2;
  logic [4:0]        drop3;
  logic [4:0]        drop4;
  logic [4:0]        drop5;
  logic [47:0]       sym1;
  logic [16:0]       boundary1;
  logic [16:0]       boundary2;
  logic [16:0]       boundary3;
  logic [79:0]       beat_llrs;

  logic              word_valid;
  logic              word_sof;
  logic [79:0]       word_data;
  logic [80:0]       head;
  logic              filled;
  logic              available;
  logic              take;

  // track the beat within its block
  assign beat_index = dm_sob ? 8'd0 : beat_count;
  assign payload = dm_valid && dm_type == BLOCK_DATA && beat_index < 8'(PAYLOAD_BEATS);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      beat_count <= 8'd255;
    end else if (dm_valid && beat_index != 8'd255) begin
      beat_count <= beat_index + 8'd1;
    end
  end

  // keep the profile as its modulation and gain offset, K_q - 16 llr_shift
  assign profile_in = profile_t'(prof_word);
  assign offset_in = modulation_offset(profile_in.modulation) - signed'({2'b00, profile_in.llr_shift, 4'b0000});

  // bind the shadow profile at the frame's first data beat
  assign switch_profile = dm_valid && dm_first;
  assign beat_modulation = switch_profile ? shadow_modulation : active_modulation;
  assign beat_offset = switch_profile ? shadow_offset : active_offset;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      shadow_modulation <= MOD_QPSK;
      shadow_offset <= modulation_offset(MOD_QPSK);
      active_modulation <= MOD_QPSK;
      active_offset <= modulation_offset(MOD_QPSK);
    end else begin
      if (prof_load) begin
        shadow_modulation <= profile_in.modulation;
        shadow_offset <= offset_in;
      end
      if (switch_profile) begin
        active_modulation <= shadow_modulation;
        active_offset <= shadow_offset;
      end
    end
  end

  // clamp the gain exponent where the result no longer changes
  assign exponent_sum = signed'({2'b00, dm_scale}) + 10'(beat_offset);
  assign exponent = (exponent_sum < -10'sd112) ? -10'sd112 : ((exponent_sum > 10'sd175) ? 10'sd175 : exponent_sum);
  assign octave = exponent >>> 4;

  // carry valid with reset, the rest without
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      valid1 <= payload;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  always_ff @(posedge clk_core) begin
    first1 <= dm_first;
    first2 <= first1;
    first3 <= first2;
    first4 <= first3;
    first5 <= first4;
    first6 <= first5;
    modulation1 <= beat_modulation;
    modulation2 <= modulation1;
    modulation3 <= modulation2;
    modulation4 <= modulation3;
    modulation5 <= modulation4;
    modulation6 <= modulation5;
    mantissa1 <= mantissa_of(exponent[3:0]);
    mantissa2 <= mantissa1;
    mantissa3 <= mantissa2;
    mantissa4 <= mantissa3;
    drop1 <= 5'(10'sd12 - octave);
    drop2 <= drop1;
    drop3 <= drop2;
    drop4 <= drop3;
    drop5 <= drop4;
    sym1 <= dm_sym;
  end

  // form the fold boundaries m 2^(q-i+6)
  assign boundary1 = {10'd1, mantissa2} << (4'd6 + {2'b00, modulation2});
  assign boundary2 = {10'd1, mantissa3} << (4'd5 + {2'b00, modulation3});
  assign boundary3 = {10'd1, mantissa4} << (4'd4 + {2'b00, modulation4});

  // demap lane 0 I, lane 0 Q, lane 1 I and lane 1 Q
  for (genvar a = 0; a < 4; a++) begin : g_axis
    dm_axis u_axis (
      .clk_core  (clk_core),
      .sample    (sym1[12*a +: 12]),
      .mantissa  (mantissa1),
      .boundary1 (boundary1),
      .boundary2 (boundary2),
      .boundary3 (boundary3),
      .drop3     (drop3),
      .drop4     (drop4),
      .drop5     (drop5),
      .llr0      (beat_llrs[20*a +: 5]),
      .llr1      (beat_llrs[20*a+5 +: 5]),
      .llr2      (beat_llrs[20*a+10 +: 5]),
      .llr3      (beat_llrs[20*a+15 +: 5])
    );
  end

  dm_packer u_packer (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .beat_valid (valid6),
    .beat_first (first6),
    .modulation (modulation6),
    .beat_llrs  (beat_llrs),
    .word_valid (word_valid),
    .word_sof   (word_sof),
    .word_data  (word_data)
  );

  dm_fifo u_fifo (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .scan_en    (scan_en),
    .write      (word_valid),
    .write_data ({word_sof, word_data}),
    .read       (take),
    .read_data  (head),
    .filled     (filled),
    .overflows  (sts_dm)
  );

  dm_credit u_credit (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .llr_credit (llr_credit),
    .take       (take),
    .available  (available)
  );

  assign take = available && filled;

  // register the ports, zero without a word
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      llr_valid <= 1'b0;
      llr_sof <= 1'b0;
      llr_data <= '0;
    end else begin
      llr_valid <= take;
      llr_sof <= take && head[80];
      llr_data <= take ? head[79:0] : '0;
    end
  end

endmodule
