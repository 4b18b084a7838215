// Gallarate-FDE top
module fde_rx
  import fde_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_ring,
  input  logic                   rst_core_n,
  input  logic                   rst_ring_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   fbin_valid,
  input  logic                   fbin_sob,
  input  logic                   fbin_sof,
  input  logic [FBIN_WIDTH-1:0]  fbin_data,

  output logic                   eqbin_valid,
  output logic                   eqbin_sob,
  output logic [EQBIN_WIDTH-1:0] eqbin_data,

  input  logic                   tsym_valid,
  input  logic                   tsym_sob,
  input  logic [TSYM_WIDTH-1:0]  tsym_data,

  output logic                   llr_valid,
  output logic                   llr_sof,
  output logic [LLR_WIDTH-1:0]   llr_data,
  input  logic                   llr_credit,

  output logic                   prof_valid,
  output logic [PROF_WIDTH-1:0]  prof_data,
  output logic                   prof_phase,

  input  logic                   ring_in_valid,
  input  logic [RING_WIDTH-1:0]  ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_WIDTH-1:0]  ring_out_data
);

  // clocks and resets
  logic clk_half;
  logic clk_qtr;
  logic half_phase;
  logic qtr_phase;
  logic rst_core;
  logic rst_half;
  logic rst_qtr;
  logic rst_ring;

  // unit links
  logic                  desc_write;
  logic [10:0]           desc_data;
  logic [PHASE_BITS-1:0] pl_freq;
  logic [PHASE_BITS-1:0] pl_ref;
  logic [3:0]            pl_blocks;
  logic                  dm_valid;
  logic                  dm_sob;
  logic [1:0]            dm_type;
  logic                  dm_first;
  logic [47:0]           dm_sym;
  logic [7:0]            dm_scale;
  logic                  hdr_valid;
  logic                  hdr_first;
  logic                  hdr_last;
  logic [3:0]            hdr_bits;
  logic [31:0]           prof_word;
  logic                  prof_load;
  logic [7:0]            frame_snr;
  logic                  frame_snr_toggle;
  logic [15:0]           cfg_wu;
  logic [15:0]           cfg_pl;
  logic [15:0]           cfg_dm;
  logic [15:0]           sts_wu;
  logic [15:0]           sts_pl;
  logic [15:0]           sts_dm;
  logic                  pos_valid;
  logic                  pos_sob;
  logic [1:0]            pos_type;
  logic [7:0]            pos_beat;
  logic [FBIN_WIDTH-1:0] pos_data;
  logic                  wgt_write;
  logic [7:0]            wgt_addr;
  logic [63:0]           wgt_data;
  logic                  refresh_done;
  logic [7:0]            refresh_scale;
  logic [511:0]          profile_table;
  logic [127:0]          snr_thresholds;
  logic [7:0]            snr_hysteresis;
  logic [3:0]            hp_profile;
  logic [3:0]            hp_far_end;
  logic                  hp_crc_ok;
  logic [11:0]           hp_sequence;
  logic [15:0]           hp_good_headers;
  logic [15:0]           hp_crc_errors;
  logic [7:0]            hp_snr_latest;
  logic [7:0]            hp_snr_min;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  fde_rst u_rst (
    .clk_core   (clk_core),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .rst_core   (rst_core),
    .rst_half   (rst_half),
    .rst_qtr    (rst_qtr),
    .rst_ring   (rst_ring)
  );

  fde_clk u_clk (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .test_mode  (test_mode),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .half_phase (half_phase),
    .qtr_phase  (qtr_phase)
  );

  // frequency path
  fde_eq u_eq (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .half_phase    (half_phase),
    .fbin_valid    (fbin_valid),
    .fbin_sob      (fbin_sob),
    .fbin_sof      (fbin_sof),
    .fbin_data     (fbin_data),
    .eqbin_valid   (eqbin_valid),
    .eqbin_sob     (eqbin_sob),
    .eqbin_data    (eqbin_data),
    .desc_write    (desc_write),
    .desc_data     (desc_data),
    .pos_valid     (pos_valid),
    .pos_sob       (pos_sob),
    .pos_type      (pos_type),
    .pos_beat      (pos_beat),
    .pos_data      (pos_data),
    .wgt_write     (wgt_write),
    .wgt_addr      (wgt_addr),
    .wgt_data      (wgt_data),
    .refresh_done  (refresh_done),
    .refresh_scale (refresh_scale)
  );

  fde_wu u_wu (
    .clk_core         (clk_core),
    .clk_half         (clk_half),
    .rst_core         (rst_core),
    .rst_half         (rst_half),
    .half_phase       (half_phase),
    .pl_freq          (pl_freq),
    .pl_ref           (pl_ref),
    .pl_blocks        (pl_blocks),
    .pos_valid        (pos_valid),
    .pos_sob          (pos_sob),
    .pos_type         (pos_type),
    .pos_beat         (pos_beat),
    .pos_data         (pos_data),
    .wgt_write        (wgt_write),
    .wgt_addr         (wgt_addr),
    .wgt_data         (wgt_data),
    .refresh_done     (refresh_done),
    .refresh_scale    (refresh_scale),
    .frame_snr        (frame_snr),
    .frame_snr_toggle (frame_snr_toggle),
    .cfg_wu           (cfg_wu),
    .sts_wu           (sts_wu)
  );

  // time-domain path
  fde_pl u_pl (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .tsym_valid (tsym_valid),
    .tsym_sob   (tsym_sob),
    .tsym_data  (tsym_data),
    .desc_write (desc_write),
    .desc_data  (desc_data),
    .prof_word  (prof_word),
    .prof_load  (prof_load),
    .cfg_pl     (cfg_pl),
    .sts_pl     (sts_pl),
    .dm_valid   (dm_valid),
    .dm_sob     (dm_sob),
    .dm_type    (dm_type),
    .dm_first   (dm_first),
    .dm_sym     (dm_sym),
    .dm_scale   (dm_scale),
    .hdr_valid  (hdr_valid),
    .hdr_first  (hdr_first),
    .hdr_last   (hdr_last),
    .hdr_bits   (hdr_bits),
    .pl_freq    (pl_freq),
    .pl_ref     (pl_ref),
    .pl_blocks  (pl_blocks)
  );

  fde_dm u_dm (
    .clk_core   (clk_core),
    .scan_en    (scan_en),
    .rst_core   (rst_core),
    .dm_valid   (dm_valid),
    .dm_sob     (dm_sob),
    .dm_type    (dm_type),
    .dm_first   (dm_first),
    .dm_sym     (dm_sym),
    .dm_scale   (dm_scale),
    .prof_word  (prof_word),
    .prof_load  (prof_load),
    .cfg_dm     (cfg_dm),
    .sts_dm     (sts_dm),
    .llr_valid  (llr_valid),
    .llr_sof    (llr_sof),
    .llr_data   (llr_data),
    .llr_credit (llr_credit)
  );

  // header and profile
  fde_hp u_hp (
    .clk_core         (clk_core),
    .clk_qtr          (clk_qtr),
    .rst_core         (rst_core),
    .rst_qtr          (rst_qtr),
    .half_phase       (half_phase),
    .qtr_phase        (qtr_phase),
    .hdr_valid        (hdr_valid),
    .hdr_first        (hdr_first),
    .hdr_last         (hdr_last),
    .hdr_bits         (hdr_bits),
    .frame_snr        (frame_snr),
    .frame_snr_toggle (frame_snr_toggle),
    .profile_table    (profile_table),
    .snr_thresholds   (snr_thresholds),
    .snr_hysteresis   (snr_hysteresis),
    .prof_word        (prof_word),
    .prof_load        (prof_load),
    .prof_valid       (prof_valid),
    .prof_data        (prof_data),
    .prof_phase       (prof_phase),
    .hp_profile       (hp_profile),
    .hp_far_end       (hp_far_end),
    .hp_crc_ok        (hp_crc_ok),
    .hp_sequence      (hp_sequence),
    .hp_good_headers  (hp_good_headers),
    .hp_crc_errors    (hp_crc_errors),
    .hp_snr_latest    (hp_snr_latest),
    .hp_snr_min       (hp_snr_min)
  );

  // register ring
  fde_ring u_ring (
    .clk_ring        (clk_ring),
    .rst_ring        (rst_ring),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .cfg_wu          (cfg_wu),
    .cfg_pl          (cfg_pl),
    .cfg_dm          (cfg_dm),
    .sts_wu          (sts_wu),
    .sts_pl          (sts_pl),
    .sts_dm          (sts_dm),
    .hp_profile      (hp_profile),
    .hp_far_end      (hp_far_end),
    .hp_crc_ok       (hp_crc_ok),
    .hp_sequence     (hp_sequence),
    .hp_good_headers (hp_good_headers),
    .hp_crc_errors   (hp_crc_errors),
    .hp_snr_latest   (hp_snr_latest),
    .hp_snr_min      (hp_snr_min),
    .profile_table   (profile_table),
    .snr_thresholds  (snr_thresholds),
    .snr_hysteresis  (snr_hysteresis)
  );

endmodule
