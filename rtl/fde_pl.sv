// Phase loop
module fde_pl
  import fde_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic                  tsym_valid,
  input  logic                  tsym_sob,
  input  logic [TSYM_WIDTH-1:0] tsym_data,
  input  logic                  desc_write,
  input  descriptor_t           desc_data,
  input  profile_t              prof_word,
  input  logic                  prof_load,
  input  logic [15:0]           cfg_pl,
  output logic [15:0]           sts_pl,
  output logic                  dm_valid,
  output logic                  dm_sob,
  output block_type_t           dm_type,
  output logic                  dm_first,
  output logic [47:0]           dm_sym,
  output logic [7:0]            dm_scale,
  output logic                  hdr_valid,
  output logic                  hdr_first,
  output logic                  hdr_last,
  output logic [3:0]            hdr_bits,
  output logic [23:0]           pl_freq,
  output logic [23:0]           pl_ref,
  output logic [3:0]            pl_blocks
);

  typedef struct packed {
    logic        valid;
    logic        sob;
    logic        first;
    block_type_t block_type;
    logic        known;
    logic        hdr;
    logic        hdr_first;
    logic        hdr_last;
  } beat_t;

  typedef struct packed {
    logic        valid;
    logic        sob;
    logic        first;
    block_type_t block_type;
    logic        known;
  } sliced_t;

  typedef struct packed {
    logic [7:0]  snr_scale;
    block_type_t block_type;
  } entry_t;

  logic                  port_valid;
  logic                  port_sob;
  logic [TSYM_WIDTH-1:0] port_data;
  logic [10:0]           hold_count;

  entry_t                head;
  logic                  head_valid;
  logic [3:0]            fifo_count;
  logic                  fifo_overflow;
  logic                  overflow_seen;
  logic                  missing_seen;

  logic                  block_active;
  logic [7:0]            block_beat;
  logic [5:0]            block_square_0;
  logic [6:0]            block_square_1;
  logic [7:0]            block_scale;

  logic                  start;
  logic                  missing;
  logic                  accept;
  logic [7:0]            beat;
  logic [7:0]            square_0;
  logic [7:0]            square_1;
  logic [7:0]            next_square_0;
  logic [7:0]            next_square_1;
  beat_t                 beat_port;
  logic [9:0]            chu_0;
  logic [9:0]            chu_1;

  beat_t                 beat_nco;
  beat_t                 beat_table;
  beat_t                 beat_product;
  beat_t                 beat_rotated;
  sliced_t               beat_sliced;
  logic [TSYM_WIDTH-1:0] data_nco;
  logic [TSYM_WIDTH-1:0] data_table;

  logic [9:0]            index [LANES];
  logic signed [11:0]    cos [LANES];
  logic signed [11:0]    sin [LANES];
  logic signed [17:0]    rotated_i [LANES];
  logic signed [17:0]    rotated_q [LANES];
  logic [2:0]            level_i [LANES];
  logic [2:0]            level_q [LANES];
  logic signed [13:0]    coarse_i [LANES];
  logic signed [13:0]    coarse_q [LANES];
  logic signed [18:0]    error [LANES];
  logic signed [11:0]    symbol_i [LANES];
  logic signed [11:0]    symbol_q [LANES];

  logic [18:0]           thresholds [7];
  logic [6:0]            enable;
  logic [6:0]            slicer_enable;
  logic [11:0]           gain;
  logic [3:0]            data_shift;
  logic [3:0]            detector_shift;
  logic [4:0]            proportional_shift;
  logic [4:0]            integral_shift;
  logic [23:0]           correction;

  // Register the ports. Drop beats for ROUND_TRIP_MAX cycles after reset,
  // because blocks from before the reset may still return.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      port_valid <= 1'b0;
      port_sob <= 1'b0;
      hold_count <= 11'(ROUND_TRIP_MAX);
    end else begin
      port_valid <= tsym_valid && hold_count == 0;
      port_sob <= tsym_sob;
      if (hold_count != 0) begin
        hold_count <= hold_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    port_data <= tsym_data;
  end

  // queue the descriptors
  descriptor_fifo #(
    .WIDTH(10),
    .DEPTH(DESCRIPTOR_DEPTH)
  ) u_fifo (
    .clk(clk_core),
    .rst(rst_core),
    .write(desc_write),
    .write_data({desc_data.snr_scale, desc_data.block_type}),
    .read(start),
    .read_data(head),
    .not_empty(head_valid),
    .count(fifo_count),
    .overflow(fifo_overflow)
  );

  // find the block start and beat
  assign start = port_valid && port_sob && head_valid;
  assign missing = port_valid && port_sob && !head_valid;
  assign accept = start || (port_valid && !port_sob && block_active);
  assign beat = port_sob ? 8'd0 : block_beat;

  // Take the current block type from the NCO stage, which holds it between blocks.
  always_comb begin
    beat_port.valid = accept;
    beat_port.sob = start;
    beat_port.first = start && head.block_type == BLOCK_DATA && beat_nco.block_type == BLOCK_HEADER;
    beat_port.block_type = start ? head.block_type : beat_nco.block_type;
    beat_port.known = !beat_port.block_type[1] || beat[7:5] == 3'b111;
    beat_port.hdr = beat_port.block_type == BLOCK_HEADER && beat[7:5] == 3'b110;
    beat_port.hdr_first = beat_port.hdr && beat[4:0] == 5'd0;
    beat_port.hdr_last = beat_port.hdr && beat[4:0] == 5'd31;
  end

  // Store b^2 and b^2 + b mod 256 without their known bits. Bit 1 of b^2 is
  // always 0, its bit 0 is that of b, and b^2 + b is even.
  assign square_0 = port_sob ? 8'd0 : {block_square_0, 1'b0, beat[0]};
  assign square_1 = port_sob ? 8'd0 : {block_square_1, 1'b0};
  assign next_square_0 = square_0 + {beat[6:0], 1'b1};
  assign next_square_1 = square_1 + {beat[6:0], 1'b0} + 8'd2;

  // form the Chu phases of both symbols
  assign chu_0 = beat_port.known ? {square_0, 2'b00} : 10'd0;
  assign chu_1 = beat_port.known ? {square_1, 2'b01} : 10'd0;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      block_active <= 1'b0;
      block_beat <= '0;
      block_square_0 <= '0;
      block_square_1 <= '0;
      block_scale <= '0;
    end else begin
      if (accept) begin
        block_active <= beat != 8'd255;
        block_beat <= beat + 1'b1;
        block_square_0 <= next_square_0[7:2];
        block_square_1 <= next_square_1[7:1];
      end else if (port_valid && port_sob) begin
        block_active <= 1'b0;
      end
      if (start) begin
        block_scale <= head.snr_scale;
      end
    end
  end

  // count the blocks started
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pl_blocks <= '0;
    end else if (start) begin
      pl_blocks <= pl_blocks + 1'b1;
    end
  end

  // keep the status flags
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      overflow_seen <= 1'b0;
      missing_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_seen || fifo_overflow;
      missing_seen <= missing_seen || missing;
    end
  end

  assign sts_pl = {pl_freq[23:16], 1'b0, hold_count != 0, missing_seen, overflow_seen, fifo_count};

  // step the NCO
  pl_nco u_nco (
    .clk(clk_core),
    .rst(rst_core),
    .advance(accept),
    .start(start),
    .correction(correction),
    .frequency(pl_freq),
    .offset_0(chu_0),
    .offset_1(chu_1),
    .index_0(index[0]),
    .index_1(index[1]),
    .start_phase(pl_ref)
  );

  // pass the beat control on
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      beat_nco <= '0;
      beat_table <= '0;
      beat_product <= '0;
      beat_rotated <= '0;
      beat_sliced <= '0;
    end else begin
      beat_nco <= beat_port;
      beat_table <= beat_nco;
      beat_product <= beat_table;
      beat_rotated <= beat_product;
      beat_sliced.valid <= beat_rotated.valid;
      beat_sliced.sob <= beat_rotated.sob;
      beat_sliced.first <= beat_rotated.first;
      beat_sliced.block_type <= beat_rotated.block_type;
      beat_sliced.known <= beat_rotated.known;
    end
  end

  // delay the samples to meet the table
  always_ff @(posedge clk_core) begin
    data_nco <= port_data;
    data_table <= data_nco;
  end

  // hold the profile copies
  pl_profile u_profile (
    .clk(clk_core),
    .rst(rst_core),
    .prof_word(prof_word),
    .prof_load(prof_load),
    .switch_slicer(beat_product.valid && beat_product.first),
    .switch_detector(beat_rotated.valid && beat_rotated.first),
    .thresholds(thresholds),
    .enable(enable),
    .gain(gain),
    .data_shift(data_shift)
  );

  // slice multilevel only on data payload
  assign slicer_enable = (beat_rotated.block_type == BLOCK_DATA && !beat_rotated.known) ? enable : 7'd0;

  // build the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sincos_rom u_rom (
      .clk(clk_core),
      .index(index[lane]),
      .cos(cos[lane]),
      .sin(sin[lane])
    );

    pl_derotator u_derotator (
      .clk(clk_core),
      .sample_i(data_table[28*lane +: 14]),
      .sample_q(data_table[28*lane+14 +: 14]),
      .cos(cos[lane]),
      .sin(sin[lane]),
      .rotated_i(rotated_i[lane]),
      .rotated_q(rotated_q[lane])
    );

    pl_slicer u_slicer (
      .clk(clk_core),
      .rotated_i(rotated_i[lane]),
      .rotated_q(rotated_q[lane]),
      .thresholds(thresholds),
      .enable(slicer_enable),
      .level_i(level_i[lane]),
      .level_q(level_q[lane]),
      .coarse_i(coarse_i[lane]),
      .coarse_q(coarse_q[lane])
    );

    pl_detector u_detector (
      .clk(clk_core),
      .rst(rst_core),
      .valid(beat_sliced.valid),
      .known(beat_sliced.known),
      .level_i(level_i[lane]),
      .level_q(level_q[lane]),
      .coarse_i(coarse_i[lane]),
      .coarse_q(coarse_q[lane]),
      .error(error[lane])
    );

    pl_gain u_gain (
      .clk(clk_core),
      .rotated_i(rotated_i[lane]),
      .rotated_q(rotated_q[lane]),
      .gain(gain),
      .symbol_i(symbol_i[lane]),
      .symbol_q(symbol_q[lane])
    );

    assign dm_sym[24*lane +: 12] = symbol_i[lane];
    assign dm_sym[24*lane+12 +: 12] = symbol_q[lane];
    assign hdr_bits[2*lane] = !coarse_i[lane][13];
    assign hdr_bits[2*lane+1] = !coarse_q[lane][13];
  end

  // choose the detector shift
  always_comb begin
    if (beat_sliced.known) begin
      detector_shift = 4'd0;
    end else if (beat_sliced.block_type == BLOCK_DATA) begin
      detector_shift = data_shift;
    end else begin
      detector_shift = 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      proportional_shift <= '0;
      integral_shift <= '0;
    end else begin
      proportional_shift <= 5'(cfg_pl[2:0]) + 5'(detector_shift);
      integral_shift <= 5'(cfg_pl[5:3]) + 5'(detector_shift);
    end
  end

  // filter the error
  pl_loop_filter u_loop_filter (
    .clk(clk_core),
    .rst(rst_core),
    .loop_open(cfg_pl[6]),
    .error_0(error[0]),
    .error_1(error[1]),
    .proportional_shift(proportional_shift),
    .integral_shift(integral_shift),
    .correction(correction),
    .frequency(pl_freq)
  );

  // mark the header beats
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      hdr_valid <= 1'b0;
      hdr_first <= 1'b0;
      hdr_last <= 1'b0;
    end else begin
      hdr_valid <= beat_rotated.valid && beat_rotated.hdr;
      hdr_first <= beat_rotated.valid && beat_rotated.hdr_first;
      hdr_last <= beat_rotated.valid && beat_rotated.hdr_last;
    end
  end

  // send the beat to the demapper
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      dm_valid <= 1'b0;
      dm_sob <= 1'b0;
      dm_type <= BLOCK_PILOT_A;
      dm_first <= 1'b0;
      dm_scale <= '0;
    end else begin
      dm_valid <= beat_sliced.valid;
      dm_sob <= beat_sliced.sob;
      dm_type <= beat_sliced.block_type;
      dm_first <= beat_sliced.first;
      if (beat_sliced.valid && beat_sliced.sob) begin
        dm_scale <= block_scale;
      end
    end
  end

endmodule
