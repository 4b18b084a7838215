// Weight unit
module fde_wu
  import fde_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_half,
  input  logic                   rst_core,
  input  logic                   rst_half,
  input  logic                   half_phase,
  input  logic [PHASE_BITS-1:0]  pl_freq,
  input  logic [PHASE_BITS-1:0]  pl_ref,
  input  logic [3:0]             pl_blocks,

  input  logic                   pos_valid,
  input  logic                   pos_sob,
  input  logic [1:0]             pos_type,
  input  logic [7:0]             pos_beat,
  input  logic [FBIN_WIDTH-1:0]  pos_data,

  output logic                   wgt_write,
  output logic [7:0]             wgt_addr,
  output logic [63:0]            wgt_data,
  output logic                   refresh_done,
  output logic [7:0]             refresh_scale,

  output logic [SNR_BITS-1:0]    frame_snr,
  output logic                   frame_snr_toggle,
  input  logic [15:0]            cfg_wu,
  output logic [15:0]            sts_wu
);

  localparam int LAST = 16;

  // sample the phase loop
  logic [PHASE_BITS-1:0] loop_freq;
  logic [PHASE_BITS-1:0] loop_ref;
  logic [3:0]            loop_blocks;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      loop_freq <= '0;
      loop_ref <= '0;
      loop_blocks <= '0;
    end else begin
      loop_freq <= pl_freq;
      loop_ref <= pl_ref;
      loop_blocks <= pl_blocks;
    end
  end

  // Extrapolate the loop's phase at symbol 0 of its last block over the
  // blocks between that block and this one.
  logic [3:0]            block_count;
  logic [3:0]            block_next;
  logic [3:0]            in_flight;
  logic [PHASE_BITS-1:0] advance;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] phase_now;
  logic [PHASE_BITS-1:0] phase_round;

  assign block_next = block_count + 4'd1;
  assign in_flight = block_next - loop_blocks;
  assign advance = PHASE_BITS'(in_flight * {loop_freq[PHASE_BITS-10:0], 9'd0});
  assign phase_now = (pos_valid & pos_sob) ? loop_ref + advance : phase;
  assign phase_round = phase_now + 24'd8192;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      block_count <= '0;
      phase <= '0;
    end else if (pos_valid & pos_sob) begin
      block_count <= block_next;
      phase <= phase_now;
    end
  end

  // select pilot pairs, A on even beats and B on odd beats
  logic select;
  logic pilot_b;
  logic pair_last;

  assign pilot_b = pos_type == BLOCK_PILOT_B;
  assign select = pos_valid & (((pos_type == BLOCK_PILOT_A) & ~pos_beat[0]) | (pilot_b & pos_beat[0]));
  assign pair_last = pos_beat[7:1] == 7'd127;

  logic seen_a;
  logic seen_b;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      seen_a <= 1'b0;
      seen_b <= 1'b0;
    end else begin
      if (select & pair_last & ~pilot_b) begin
        seen_a <= 1'b1;
      end
      if (select & pair_last & pilot_b) begin
        seen_b <= 1'b1;
      end
    end
  end

  // queue selected pairs two deep
  // A pilot A that follows pilot B directly selects its beat 0 one cycle after beat 255 of pilot B,
  // so the second entry holds one pair until the gap at the end of the block.
  localparam int PAIR_BITS = FBIN_WIDTH + 8 + 10 + 2;

  logic                 pair_valid;
  logic                 spare_valid;
  logic                 take;
  logic [PAIR_BITS-1:0] arrival;
  logic [PAIR_BITS-1:0] pair;
  logic [PAIR_BITS-1:0] spare;

  assign take = half_phase & pair_valid;
  assign arrival = {pos_data, pos_beat, phase_round[23:14], pilot_b ? ~seen_b : ~seen_a, pilot_b};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pair_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (take) begin
      pair_valid <= spare_valid | select;
      spare_valid <= spare_valid & select;
    end else if (select) begin
      pair_valid <= 1'b1;
      spare_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      pair <= spare_valid ? spare : arrival;
      spare <= arrival;
    end else if (select) begin
      if (pair_valid) begin
        spare <= arrival;
      end else begin
        pair <= arrival;
      end
    end
  end

  // Check only once the reset is known low, because the synchronized reset is
  // unknown in the first cycles of a four-state run.
  pair_room : assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
    !(select && spare_valid && !take));

  // load the holding register only at clk_half edges
  logic                  hold_valid;
  logic [FBIN_WIDTH-1:0] hold_data;
  logic [7:0]            hold_beat;
  logic [9:0]            hold_phase;
  logic                  hold_first;
  logic                  hold_pilot;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      hold_valid <= 1'b0;
    end else if (half_phase) begin
      hold_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (half_phase) begin
      {hold_data, hold_beat, hold_phase, hold_first, hold_pilot} <= pair;
    end
  end

  // The holding register feeds clk_half with a multicycle of two core cycles.
  hold_still : assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
    !half_phase |=> $stable({hold_valid, hold_data, hold_beat, hold_phase, hold_first, hold_pilot}));

  // index the rotation by minus the pilot and block phases
  logic [9:0] bin_even;
  logic [9:0] bin_odd;
  logic [9:0] square_even;
  logic [9:0] square_odd;
  logic [9:0] rotation_even;
  logic [9:0] rotation_odd;

  assign bin_even = {1'b0, hold_beat, 1'b0};
  assign bin_odd = {1'b0, hold_beat, 1'b1};
  assign square_even = bin_even * bin_even;
  assign square_odd = bin_odd * bin_odd;
  assign rotation_even = square_even - 10'd128 - hold_phase;
  assign rotation_odd = square_odd - 10'd128 - hold_phase;

  // take the configuration into clk_half
  logic [1:0] smooth;
  logic [7:0] snr_init;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      smooth <= CFG_WU_RESET[1:0];
      snr_init <= CFG_WU_RESET[15:8];
    end else begin
      smooth <= cfg_wu[1:0];
      snr_init <= cfg_wu[15:8];
    end
  end

  // track each stage's pair
  logic [LAST:1] stage_valid;
  logic [7:0]    stage_beat [1:LAST];
  logic          stage_pilot [1:LAST];

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], hold_valid};
    end
  end

  always_ff @(posedge clk_half) begin
    stage_beat[1] <= hold_beat;
    stage_pilot[1] <= hold_pilot;
    for (int i = 2; i <= LAST; i++) begin
      stage_beat[i] <= stage_beat[i-1];
      stage_pilot[i] <= stage_pilot[i-1];
    end
  end

  // read estimates for stage 1 and write them from stage 4
  logic        est_write;
  logic        est_ce;
  logic [7:0]  est_addr;
  logic [33:0] est_rd_even;
  logic [33:0] est_rd_odd;
  logic [33:0] est_wd_even;
  logic [33:0] est_wd_odd;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      est_write <= 1'b0;
    end else begin
      est_write <= stage_valid[4] & ~half_phase;
    end
  end

  assign est_ce = (stage_valid[1] & ~half_phase) | est_write;
  assign est_addr = est_write ? stage_beat[4] : stage_beat[1];

  sram_256x34 u_est_even (
    .clk   (clk_core),
    .ce    (est_ce),
    .we    (est_write),
    .addr  (est_addr),
    .wdata (est_wd_even),
    .rdata (est_rd_even)
  );

  sram_256x34 u_est_odd (
    .clk   (clk_core),
    .ce    (est_ce),
    .we    (est_write),
    .addr  (est_addr),
    .wdata (est_wd_odd),
    .rdata (est_rd_odd)
  );

  // read SNR histories for stage 4 and write them from stage 6
  logic        snr_write;
  logic        snr_ce;
  logic [7:0]  snr_addr;
  logic [63:0] snr_rd_even;
  logic [63:0] snr_rd_odd;
  logic [63:0] snr_wd_even;
  logic [63:0] snr_wd_odd;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      snr_write <= 1'b0;
    end else begin
      snr_write <= stage_valid[6] & ~half_phase;
    end
  end

  assign snr_ce = (stage_valid[4] & ~half_phase) | snr_write;
  assign snr_addr = snr_write ? stage_beat[6] : stage_beat[4];

  sram_256x64 u_snr_even (
    .clk   (clk_core),
    .ce    (snr_ce),
    .we    (snr_write),
    .addr  (snr_addr),
    .wdata (snr_wd_even),
    .rdata (snr_rd_even)
  );

  sram_256x64 u_snr_odd (
    .clk   (clk_core),
    .ce    (snr_ce),
    .we    (snr_write),
    .addr  (snr_addr),
    .wdata (snr_wd_odd),
    .rdata (snr_rd_odd)
  );

  // compute each bin of the pair
  logic [7:0]  mean_even;
  logic [7:0]  mean_odd;
  logic [31:0] weight_even;
  logic [31:0] weight_odd;

  wu_bin u_bin_even (
    .clk      (clk_half),
    .bin      (hold_data[23:0]),
    .rotation (rotation_even),
    .first    (hold_first),
    .smooth   (smooth),
    .snr_init (snr_init),
    .est_old  (est_rd_even),
    .hist_old (snr_rd_even),
    .est_new  (est_wd_even),
    .hist_new (snr_wd_even),
    .snr_mean (mean_even),
    .weight   (weight_even)
  );

  wu_bin u_bin_odd (
    .clk      (clk_half),
    .bin      (hold_data[47:24]),
    .rotation (rotation_odd),
    .first    (hold_first),
    .smooth   (smooth),
    .snr_init (snr_init),
    .est_old  (est_rd_odd),
    .hist_old (snr_rd_odd),
    .est_new  (est_wd_odd),
    .hist_new (snr_wd_odd),
    .snr_mean (mean_odd),
    .weight   (weight_odd)
  );

  // sum the frame over 512 bins, ending with pilot B's last pair
  logic        summary_start;
  logic        summary_end;
  logic [16:0] snr_sum;
  logic [16:0] snr_sum_next;
  logic [7:0]  refresh_count;

  assign summary_start = ~stage_pilot[7] & (stage_beat[7] == 8'd0);
  assign summary_end = stage_pilot[7] & (stage_beat[7] == 8'd255);
  assign snr_sum_next = (summary_start ? 17'd0 : snr_sum) + 17'(mean_even) + 17'(mean_odd);

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      snr_sum <= '0;
      frame_snr <= '0;
      frame_snr_toggle <= 1'b0;
      refresh_count <= '0;
    end else if (stage_valid[7]) begin
      snr_sum <= snr_sum_next;
      if (summary_end) begin
        frame_snr <= snr_sum_next[16:9];
        frame_snr_toggle <= ~frame_snr_toggle;
        refresh_count <= refresh_count + 8'd1;
      end
    end
  end

  // write the shadow bank and report the end of the refresh
  assign wgt_write = stage_valid[LAST];
  assign wgt_addr = stage_beat[LAST];
  assign wgt_data = {weight_odd, weight_even};
  assign refresh_done = stage_valid[LAST] & stage_pilot[LAST] & (stage_beat[LAST] == 8'd255);
  assign refresh_scale = frame_snr;
  assign sts_wu = {refresh_count, frame_snr};

endmodule
