// Configuration and status registers
module fde_regs (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         access,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_data,
  output logic [31:0]  read_data,
  output logic         read_address_error,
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

  localparam logic [31:0] ID_VALUE = 32'h46444531;
  localparam logic [7:0]  HYSTERESIS_DEFAULT = 8'd8;
  localparam logic [31:0] THRESHOLD_LOW_DEFAULT = 32'h80604000;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CFG_WU = 16'h0001;
  localparam logic [15:0] ADDRESS_CFG_PL = 16'h0002;
  localparam logic [15:0] ADDRESS_CFG_DM = 16'h0003;
  localparam logic [15:0] ADDRESS_STS_WU = 16'h0004;
  localparam logic [15:0] ADDRESS_STS_PL = 16'h0005;
  localparam logic [15:0] ADDRESS_STS_DM = 16'h0006;
  localparam logic [15:0] ADDRESS_HP_STATUS = 16'h0007;
  localparam logic [15:0] ADDRESS_HEADER_COUNT = 16'h0008;
  localparam logic [15:0] ADDRESS_FRAME_SNR = 16'h0009;
  localparam logic [15:0] ADDRESS_HP_CONFIG = 16'h000A;

  logic        write;
  logic [23:0] write_hit;
  logic [23:0] write_select;
  logic        profile_hit;
  logic        threshold_hit;
  logic [3:0]  profile_index;
  logic [1:0]  threshold_index;
  logic        mapped;
  logic        writable;
  logic [31:0] value;

  // reset profile of each modulation
  function automatic logic [31:0] reset_profile(input int index);
    case (index % 4)
      0: return 32'h00B5016C;
      1: return 32'h00510329;
      2: return 32'h0027867E;
      default: return 32'h0013CCFB;
    endcase
  endfunction

  assign write = access & access_write;
  assign profile_hit = (access_address[15:4] == 12'h001);
  assign threshold_hit = (access_address[15:2] == 14'h0008);
  assign profile_index = access_address[3:0];
  assign threshold_index = access_address[1:0];

  // decode the write target, one bit per register
  always_comb begin
    write_hit = 24'd0;
    write_hit[0] = (access_address == ADDRESS_CFG_WU);
    write_hit[1] = (access_address == ADDRESS_CFG_PL);
    write_hit[2] = (access_address == ADDRESS_CFG_DM);
    write_hit[3] = (access_address == ADDRESS_HP_CONFIG);
    for (int p = 0; p < 16; p++) begin
      write_hit[4+p] = profile_hit & (profile_index == 4'(p));
    end
    for (int i = 0; i < 4; i++) begin
      write_hit[20+i] = threshold_hit & (threshold_index == 2'(i));
    end
  end

  // Register the decoded target and write on the next cycle, so that the
  // address decode and the fanout to every register take a cycle each.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_select <= 24'd0;
    end else begin
      write_select <= write ? write_hit : 24'd0;
    end
  end

  // write the registers
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cfg_wu <= fde_pkg::CFG_WU_RESET;
      cfg_pl <= fde_pkg::CFG_PL_RESET;
      cfg_dm <= fde_pkg::CFG_DM_RESET;
      snr_hysteresis <= HYSTERESIS_DEFAULT;
      for (int p = 0; p < 16; p++) begin
        profile_table[32*p +: 32] <= reset_profile(p);
      end
      snr_thresholds[31:0] <= THRESHOLD_LOW_DEFAULT;
      snr_thresholds[127:32] <= {96{1'b1}};
    end else begin
      if (write_select[0]) begin
        cfg_wu <= access_data[15:0];
      end
      if (write_select[1]) begin
        cfg_pl <= access_data[15:0];
      end
      if (write_select[2]) begin
        cfg_dm <= access_data[15:0];
      end
      if (write_select[3]) begin
        snr_hysteresis <= access_data[7:0];
      end
      for (int p = 0; p < 16; p++) begin
        if (write_select[4+p]) begin
          profile_table[32*p +: 32] <= access_data;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (write_select[20+i]) begin
          snr_thresholds[32*i +: 32] <= access_data;
        end
      end
    end
  end

  // read and decode the address
  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    value = 32'd0;
    if (profile_hit) begin
      writable = 1'b1;
      value = profile_table[32*profile_index +: 32];
    end else if (threshold_hit) begin
      writable = 1'b1;
      value = snr_thresholds[32*threshold_index +: 32];
    end else begin
      case (access_address)
        ADDRESS_ID: value = ID_VALUE;
        ADDRESS_CFG_WU: begin
          writable = 1'b1;
          value = {16'd0, cfg_wu};
        end
        ADDRESS_CFG_PL: begin
          writable = 1'b1;
          value = {16'd0, cfg_pl};
        end
        ADDRESS_CFG_DM: begin
          writable = 1'b1;
          value = {16'd0, cfg_dm};
        end
        ADDRESS_STS_WU: value = {16'd0, sts_wu};
        ADDRESS_STS_PL: value = {16'd0, sts_pl};
        ADDRESS_STS_DM: value = {16'd0, sts_dm};
        ADDRESS_HP_STATUS: value = {4'd0, hp_sequence, 7'd0, hp_crc_ok, hp_far_end, hp_profile};
        ADDRESS_HEADER_COUNT: value = {hp_crc_errors, hp_good_headers};
        ADDRESS_FRAME_SNR: value = {16'd0, hp_snr_min, hp_snr_latest};
        ADDRESS_HP_CONFIG: begin
          writable = 1'b1;
          value = {24'd0, snr_hysteresis};
        end
        default: mapped = 1'b0;
      endcase
    end
  end

  assign read_data = value;
  assign read_address_error = ~mapped | (access_write & ~writable);

endmodule
