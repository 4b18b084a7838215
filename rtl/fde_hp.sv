// Header and profile unit
module fde_hp (
  input  logic         clk_core,
  input  logic         clk_qtr,
  input  logic         rst_core,
  input  logic         rst_qtr,
  input  logic         half_phase,
  input  logic         qtr_phase,
  input  logic         hdr_valid,
  input  logic         hdr_first,
  input  logic         hdr_last,
  input  logic [3:0]   hdr_bits,
  input  logic [7:0]   frame_snr,
  input  logic         frame_snr_toggle,
  output logic [31:0]  prof_word,
  output logic         prof_load,
  output logic         prof_valid,
  output logic [15:0]  prof_data,
  output logic         prof_phase,
  input  logic [511:0] profile_table,
  input  logic [127:0] snr_thresholds,
  input  logic [7:0]   snr_hysteresis,
  output logic [3:0]   hp_profile,
  output logic [3:0]   hp_far_end,
  output logic         hp_crc_ok,
  output logic [11:0]  hp_sequence,
  output logic [15:0]  hp_good_headers,
  output logic [15:0]  hp_crc_errors,
  output logic [7:0]   hp_snr_latest,
  output logic [7:0]   hp_snr_min
);

  logic [15:0]  header_fields;
  logic         header_done;
  logic         header_crc_ok;
  logic         check_valid;
  logic         check_crc_ok;
  logic [3:0]   check_profile;
  logic         qtr_next;
  logic         load;
  logic         phase_early;

  // capture the header on clk_core
  hp_capture u_capture (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .qtr_phase     (qtr_phase),
    .hdr_valid     (hdr_valid),
    .hdr_first     (hdr_first),
    .hdr_last      (hdr_last),
    .hdr_bits      (hdr_bits),
    .header_fields (header_fields),
    .header_crc_ok (header_crc_ok),
    .header_done   (header_done)
  );

  // check and report on clk_qtr
  hp_decode u_decode (
    .clk_qtr         (clk_qtr),
    .rst_qtr         (rst_qtr),
    .header_done     (header_done),
    .header_crc_ok   (header_crc_ok),
    .header_fields   (header_fields),
    .far_end         (hp_far_end),
    .check_valid     (check_valid),
    .check_crc_ok    (check_crc_ok),
    .check_profile   (check_profile),
    .prof_valid      (prof_valid),
    .prof_data       (prof_data),
    .hp_profile      (hp_profile),
    .hp_crc_ok       (hp_crc_ok),
    .hp_sequence     (hp_sequence),
    .hp_good_headers (hp_good_headers),
    .hp_crc_errors   (hp_crc_errors)
  );

  hp_far_end u_far_end (
    .clk_qtr          (clk_qtr),
    .rst_qtr          (rst_qtr),
    .frame_snr        (frame_snr),
    .frame_snr_toggle (frame_snr_toggle),
    .snr_thresholds   (snr_thresholds),
    .snr_hysteresis   (snr_hysteresis),
    .far_end          (hp_far_end),
    .snr_latest       (hp_snr_latest),
    .snr_min          (hp_snr_min)
  );

  // load the profile word on the core edge after the check edge
  assign load = qtr_next & check_valid & check_crc_ok;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      qtr_next <= 1'b0;
      prof_load <= 1'b0;
      prof_word <= 32'd0;
    end else begin
      qtr_next <= qtr_phase;
      prof_load <= load;
      if (load) begin
        prof_word <= profile_table[32*check_profile +: 32];
      end
    end
  end

  // mark the core cycle before each clk_qtr edge
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      phase_early <= 1'b0;
      prof_phase <= 1'b0;
    end else begin
      phase_early <= half_phase & ~qtr_phase;
      prof_phase <= phase_early;
    end
  end

endmodule
