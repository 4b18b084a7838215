// Equalizer
module fde_eq
  import fde_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core,
  input  logic                   half_phase,

  input  logic                   fbin_valid,
  input  logic                   fbin_sob,
  input  logic                   fbin_sof,
  input  logic [FBIN_WIDTH-1:0]  fbin_data,

  output logic                   eqbin_valid,
  output logic                   eqbin_sob,
  output logic [EQBIN_WIDTH-1:0] eqbin_data,

  output logic                   desc_write,
  output logic [10:0]            desc_data,

  output logic                   pos_valid,
  output logic                   pos_sob,
  output logic [1:0]             pos_type,
  output logic [7:0]             pos_beat,
  output logic [FBIN_WIDTH-1:0]  pos_data,

  input  logic                   wgt_write,
  input  logic [7:0]             wgt_addr,
  input  logic [63:0]            wgt_data,
  input  logic                   refresh_done,
  input  logic [7:0]             refresh_scale
);

  // register the fbin ports
  logic                  in_valid;
  logic                  in_sob;
  logic                  in_sof;
  logic [FBIN_WIDTH-1:0] in_data;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      in_valid <= 1'b0;
      in_sob <= 1'b0;
      in_sof <= 1'b0;
    end else begin
      in_valid <= fbin_valid;
      in_sob <= fbin_valid & fbin_sob;
      in_sof <= fbin_valid & fbin_sob & fbin_sof;
    end
  end

  always_ff @(posedge clk_core) begin
    in_data <= fbin_data;
  end

  // Hold the input off for the transform engine's longest round trip after
  // a core reset, so that no new block can return while tsym is still dropped.
  logic [10:0] quiet_count;
  logic        quiet;
  logic        frame_start;

  assign quiet = quiet_count != 11'd0;
  assign frame_start = in_sof & ~quiet;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      quiet_count <= 11'(ROUND_TRIP_MAX + 1);
    end else if (quiet) begin
      quiet_count <= quiet_count - 11'd1;
    end
  end

  // count beats and blocks
  logic       synced;
  logic       take;
  logic       start;
  logic [7:0] beat;
  logic [7:0] beat_next;
  logic [1:0] index;
  logic [1:0] index_next;

  assign take = in_valid & (synced | frame_start);
  assign start = take & in_sob;
  assign beat_next = start ? 8'd0 : beat + 8'd1;

  always_comb begin
    index_next = index;
    if (start) begin
      if (in_sof) begin
        index_next = BLOCK_PILOT_A;
      end else if (index != BLOCK_DATA) begin
        index_next = index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      synced <= 1'b0;
      beat <= '0;
      index <= BLOCK_DATA;
    end else begin
      if (frame_start) begin
        synced <= 1'b1;
      end
      if (take) begin
        beat <= beat_next;
        index <= index_next;
      end
    end
  end

  // take the end of a refresh from the weight unit
  logic       done;
  logic       pending;
  logic [7:0] shadow_scale;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      done <= 1'b0;
      shadow_scale <= '0;
    end else begin
      done <= refresh_done & ~half_phase;
      if (refresh_done & ~half_phase) begin
        shadow_scale <= refresh_scale;
      end
    end
  end

  // swap banks at the first beat of a data block
  logic       swap;
  logic       active;
  logic       weights_ok;
  logic [7:0] active_scale;

  assign swap = start & (index_next == BLOCK_DATA) & pending;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pending <= 1'b0;
      active <= 1'b0;
      weights_ok <= 1'b0;
      active_scale <= '0;
    end else begin
      pending <= (pending & ~swap) | done;
      if (swap) begin
        active <= ~active;
        weights_ok <= 1'b1;
        active_scale <= shadow_scale;
      end
    end
  end

  // hold the block's descriptor until its first beat leaves
  logic [10:0] block_desc;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      block_desc <= '0;
    end else if (start) begin
      block_desc <= {swap ? shadow_scale : active_scale, active ^ swap, index_next};
    end
  end

  // register the position
  logic p2_ok;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pos_valid <= 1'b0;
      pos_sob <= 1'b0;
      pos_type <= '0;
      pos_beat <= '0;
      p2_ok <= 1'b0;
    end else begin
      pos_valid <= take;
      pos_sob <= start;
      pos_type <= index_next;
      pos_beat <= beat_next;
      p2_ok <= weights_ok | swap;
    end
  end

  always_ff @(posedge clk_core) begin
    pos_data <= in_data;
  end

  // enable weight writes in the second core cycle of a half-rate cycle
  logic write_enable;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= wgt_write & ~half_phase;
    end
  end

  // read the active bank by beat and write the shadow bank
  logic        read_a;
  logic        read_b;
  logic        write_a;
  logic        write_b;
  logic [7:0]  addr_a;
  logic [7:0]  addr_b;
  logic [31:0] rd_even_a;
  logic [31:0] rd_even_b;
  logic [31:0] rd_odd_a;
  logic [31:0] rd_odd_b;

  assign read_a = pos_valid & ~active;
  assign read_b = pos_valid & active;
  assign write_a = write_enable & active;
  assign write_b = write_enable & ~active;
  assign addr_a = read_a ? pos_beat : wgt_addr;
  assign addr_b = read_b ? pos_beat : wgt_addr;

  sram_256x32 u_wgt_even_a (
    .clk   (clk_core),
    .ce    (read_a | write_a),
    .we    (write_a),
    .addr  (addr_a),
    .wdata (wgt_data[31:0]),
    .rdata (rd_even_a)
  );

  sram_256x32 u_wgt_even_b (
    .clk   (clk_core),
    .ce    (read_b | write_b),
    .we    (write_b),
    .addr  (addr_b),
    .wdata (wgt_data[31:0]),
    .rdata (rd_even_b)
  );

  sram_256x32 u_wgt_odd_a (
    .clk   (clk_core),
    .ce    (read_a | write_a),
    .we    (write_a),
    .addr  (addr_a),
    .wdata (wgt_data[63:32]),
    .rdata (rd_odd_a)
  );

  sram_256x32 u_wgt_odd_b (
    .clk   (clk_core),
    .ce    (read_b | write_b),
    .we    (write_b),
    .addr  (addr_b),
    .wdata (wgt_data[63:32]),
    .rdata (rd_odd_b)
  );

  // carry bins and control to the multipliers
  logic                  p3_valid;
  logic                  p4_valid;
  logic                  p5_valid;
  logic                  p6_valid;
  logic                  p7_valid;
  logic                  p3_sob;
  logic                  p4_sob;
  logic                  p5_sob;
  logic                  p6_sob;
  logic                  p7_sob;
  logic                  p3_ok;
  logic                  p4_ok;
  logic                  p5_ok;
  logic                  p6_ok;
  logic                  p7_ok;
  logic                  p3_bank;
  logic                  p4_bank;
  logic [FBIN_WIDTH-1:0] p3_data;
  logic [FBIN_WIDTH-1:0] p4_data;
  logic [FBIN_WIDTH-1:0] p5_data;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      p7_valid <= 1'b0;
      p3_sob <= 1'b0;
      p4_sob <= 1'b0;
      p5_sob <= 1'b0;
      p6_sob <= 1'b0;
      p7_sob <= 1'b0;
      p3_ok <= 1'b0;
      p4_ok <= 1'b0;
      p5_ok <= 1'b0;
      p6_ok <= 1'b0;
      p7_ok <= 1'b0;
    end else begin
      p3_valid <= pos_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
      p7_valid <= p6_valid;
      p3_sob <= pos_sob;
      p4_sob <= p3_sob;
      p5_sob <= p4_sob;
      p6_sob <= p5_sob;
      p7_sob <= p6_sob;
      p3_ok <= p2_ok;
      p4_ok <= p3_ok;
      p5_ok <= p4_ok;
      p6_ok <= p5_ok;
      p7_ok <= p6_ok;
    end
  end

  always_ff @(posedge clk_core) begin
    p3_bank <= active;
    p4_bank <= p3_bank;
    p3_data <= pos_data;
    p4_data <= p3_data;
    p5_data <= p4_data;
  end

  // register read data beside each macro, then in flight
  logic [31:0] near_even_a;
  logic [31:0] near_even_b;
  logic [31:0] near_odd_a;
  logic [31:0] near_odd_b;
  logic [31:0] weight_even;
  logic [31:0] weight_odd;

  always_ff @(posedge clk_core) begin
    near_even_a <= rd_even_a;
    near_even_b <= rd_even_b;
    near_odd_a <= rd_odd_a;
    near_odd_b <= rd_odd_b;
    weight_even <= p4_bank ? near_even_b : near_even_a;
    weight_odd <= p4_bank ? near_odd_b : near_odd_a;
  end

  // multiply in each lane
  logic [2*SYM_BITS-1:0] eq_even;
  logic [2*SYM_BITS-1:0] eq_odd;

  eq_lane u_lane_even (
    .clk    (clk_core),
    .bin    (p5_data[23:0]),
    .weight (weight_even),
    .pass   (p7_ok),
    .result (eq_even)
  );

  eq_lane u_lane_odd (
    .clk    (clk_core),
    .bin    (p5_data[47:24]),
    .weight (weight_odd),
    .pass   (p7_ok),
    .result (eq_odd)
  );

  // register the eqbin ports and write the descriptor
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      eqbin_valid <= 1'b0;
      eqbin_sob <= 1'b0;
      eqbin_data <= '0;
      desc_write <= 1'b0;
      desc_data <= '0;
    end else begin
      eqbin_valid <= p7_valid;
      eqbin_sob <= p7_valid & p7_sob;
      eqbin_data <= p7_valid ? {eq_odd, eq_even} : '0;
      desc_write <= p7_valid & p7_sob;
      if (p7_valid & p7_sob) begin
        desc_data <= block_desc;
      end
    end
  end

endmodule
