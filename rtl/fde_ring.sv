// Register ring unit
module fde_ring (
  input  logic         clk_ring,
  input  logic         rst_ring,
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  output logic [15:0]  cfg_wu,
  output logic [15:0]  cfg_pl,
  output logic [15:0]  cfg_dm,
  input  logic [15:0]  sts_wu,
  input  logic [15:0]  sts_pl,
  input  logic [15:0]  sts_dm,
  input  logic [3:0]   hp_profile,
  input  logic [3:0]   hp_far_end,
  input  logic         hp_crc_ok,
  input  logic [11:0]  hp_sequence,
  input  logic [15:0]  hp_good_headers,
  input  logic [15:0]  hp_crc_errors,
  input  logic [7:0]   hp_snr_latest,
  input  logic [7:0]   hp_snr_min,
  output logic [511:0] profile_table,
  output logic [127:0] snr_thresholds,
  output logic [7:0]   snr_hysteresis
);

  logic        req;
  logic        req_sync;
  logic        req_write;
  logic [15:0] req_address;
  logic [31:0] req_data;
  logic        ack;
  logic        ack_sync;
  logic        core_reset_sync;
  logic [31:0] answer_data;
  logic        answer_address_error;
  logic        access;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic        read_address_error;

  // ring side
  ring_node u_node (
    .clk_ring             (clk_ring),
    .rst_ring             (rst_ring),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .req                  (req),
    .req_write            (req_write),
    .req_address          (req_address),
    .req_data             (req_data),
    .ack_sync             (ack_sync),
    .core_reset_sync      (core_reset_sync),
    .answer_data          (answer_data),
    .answer_address_error (answer_address_error)
  );

  // synchronizers
  sync_2ff u_req_sync (
    .clk (clk_core),
    .d   (req),
    .q   (req_sync)
  );

  sync_2ff u_ack_sync (
    .clk (clk_ring),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk (clk_ring),
    .d   (rst_core),
    .q   (core_reset_sync)
  );

  // core side
  ring_core_port u_core_port (
    .clk_core             (clk_core),
    .rst_core             (rst_core),
    .req_sync             (req_sync),
    .req_write            (req_write),
    .req_address          (req_address),
    .req_data             (req_data),
    .ack                  (ack),
    .answer_data          (answer_data),
    .answer_address_error (answer_address_error),
    .access               (access),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_data          (access_data),
    .read_data            (read_data),
    .read_address_error   (read_address_error)
  );

  fde_regs u_regs (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .access             (access),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .read_data          (read_data),
    .read_address_error (read_address_error),
    .cfg_wu             (cfg_wu),
    .cfg_pl             (cfg_pl),
    .cfg_dm             (cfg_dm),
    .sts_wu             (sts_wu),
    .sts_pl             (sts_pl),
    .sts_dm             (sts_dm),
    .hp_profile         (hp_profile),
    .hp_far_end         (hp_far_end),
    .hp_crc_ok          (hp_crc_ok),
    .hp_sequence        (hp_sequence),
    .hp_good_headers    (hp_good_headers),
    .hp_crc_errors      (hp_crc_errors),
    .hp_snr_latest      (hp_snr_latest),
    .hp_snr_min         (hp_snr_min),
    .profile_table      (profile_table),
    .snr_thresholds     (snr_thresholds),
    .snr_hysteresis     (snr_hysteresis)
  );

endmodule
