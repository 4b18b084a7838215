// Frequency path unit testbench
`timescale 1ps / 1ps
module tb_frequency_path;
  import fde_pkg::*;

  // make clocks and resets as the divider and the reset synchronizers do
  logic       clk_core = 1'b0;
  logic       clk_half;
  logic       gate_open;
  logic [1:0] div_count;
  logic       half_phase;
  logic       rst_core;
  logic       rst_half;

  always #444 clk_core = ~clk_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      div_count <= 2'd0;
    end else begin
      div_count <= div_count + 2'd1;
    end
  end

  assign half_phase = div_count[0];

  always_latch begin
    if (!clk_core) begin
      gate_open = half_phase | rst_core;
    end
  end

  assign clk_half = clk_core & gate_open;

  always_ff @(posedge clk_half) begin
    rst_half <= rst_core;
  end

  // hold the stimulus and the expected streams
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_BLOCKS = 256;

  logic [31:0] params [5];
  string       case_dir;
  logic [15:0] cfg_wu;
  logic [103:0] stim [MAX_CYCLES];
  logic [56:0] eq_expect [MAX_BEATS];
  logic [10:0] desc_expect [MAX_BLOCKS];
  logic [7:0]  snr_expect [MAX_BLOCKS];
  int          stim_size;
  int          eq_size;
  int          desc_size;
  int          snr_size;

  logic                  fbin_valid;
  logic                  fbin_sob;
  logic                  fbin_sof;
  logic [FBIN_WIDTH-1:0] fbin_data;
  logic [23:0]           pl_freq;
  logic [23:0]           pl_ref;
  logic [3:0]            pl_blocks;
  logic                  eqbin_valid;
  logic                  eqbin_sob;
  logic [55:0]           eqbin_data;
  logic                  desc_write;
  logic [10:0]           desc_data;
  logic [7:0]            frame_snr;
  logic                  frame_snr_toggle;
  logic [15:0]           sts_wu;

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

  // drive one schedule line per core cycle
  int cycle = 0;
  int errors = 0;
  int eq_count = 0;
  int desc_count = 0;
  int snr_count = 0;
  logic [103:0] line;

  assign line = (cycle < stim_size) ? stim[cycle[13:0]] : '0;
  assign pl_ref = line[103:80];
  assign pl_blocks = line[79:76];
  assign rst_core = line[75];
  assign pl_freq = line[74:51];
  assign fbin_valid = line[50];
  assign fbin_sof = line[49];
  assign fbin_sob = line[48];
  assign fbin_data = line[47:0];

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // compare eqbin beats and descriptors in order, from the first edge under reset on
  always @(posedge clk_core iff cycle > 0) begin
    if (eqbin_valid) begin
      if (eq_count >= eq_size) begin
        $error("eqbin: beat %0d beyond the %0d expected", eq_count, eq_size);
        errors++;
      end else if ({eqbin_sob, eqbin_data} !== eq_expect[eq_count]) begin
        if (errors < 10) begin
          $error("eqbin: beat %0d (block %0d beat %0d) is %015h, model %015h", eq_count,
                 eq_count / 256, eq_count % 256, {eqbin_sob, eqbin_data}, eq_expect[eq_count]);
        end
        errors++;
      end
      eq_count++;
    end
    if (desc_write) begin
      if (desc_count >= desc_size || desc_data !== desc_expect[desc_count]) begin
        $error("desc: write %0d is %03h, model %03h", desc_count, desc_data,
               (desc_count < desc_size) ? desc_expect[desc_count] : 11'h7ff);
        errors++;
      end
      desc_count++;
    end
    if (rst_core && (eqbin_valid || desc_write)) begin
      $error("eqbin: output during reset");
      errors++;
    end
    if (rst_half === 1'b0 && $isunknown({eqbin_valid, eqbin_sob, desc_write, frame_snr_toggle, frame_snr,
                                 pos_valid, wgt_write, refresh_done, u_wu.est_ce, u_wu.snr_ce})) begin
      $error("control: an output or macro enable is unknown after reset");
      errors++;
    end
  end

  // compare the summary at every toggle
  logic toggle_seen;

  always @(posedge clk_half) begin
    if (rst_half !== 1'b0) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= frame_snr_toggle;
      if (frame_snr_toggle !== toggle_seen) begin
        if (snr_count >= snr_size || frame_snr !== snr_expect[snr_count]) begin
          $error("frame_snr: summary %0d is %02h, model %02h", snr_count, frame_snr,
                 (snr_count < snr_size) ? snr_expect[snr_count] : 8'hff);
          errors++;
        end else begin
          $display("frame_snr: summary %0d is %0d (%0.1f dB)", snr_count, frame_snr,
                   frame_snr * 3.0103 / 16.0);
        end
        snr_count++;
      end
    end
  end

  // check that each frame writes every estimate address once
  int est_writes [256];
  int windows_checked = 0;
  logic window_open = 1'b0;

  task automatic check_window();
    int missing = 0;
    int doubled = 0;
    for (int a = 0; a < 256; a++) begin
      if (est_writes[a] == 0) begin
        missing++;
      end
      if (est_writes[a] > 1) begin
        doubled++;
      end
    end
    if (missing != 0 || doubled != 0) begin
      $error("estimate: frame refresh wrote %0d addresses more than once and missed %0d",
             doubled, missing);
      errors++;
    end
    windows_checked++;
    for (int a = 0; a < 256; a++) begin
      est_writes[a] = 0;
    end
  endtask

  always @(posedge clk_core) begin
    if (rst_core) begin
      window_open <= 1'b0;
      for (int a = 0; a < 256; a++) begin
        est_writes[a] = 0;
      end
    end else if (u_wu.est_write) begin
      if (u_wu.est_addr == 8'd0 && window_open) begin
        check_window();
      end
      window_open <= 1'b1;
      est_writes[u_wu.est_addr]++;
    end
  end

  // count pilot blocks by the divider phase of their first beat
  int pilot_phase [2] = '{0, 0};

  always @(posedge clk_core) begin
    if (u_eq.pos_valid && u_eq.pos_sob && u_eq.pos_type <= 2'd1) begin
      pilot_phase[half_phase]++;
    end
  end

  // inject the fault of a negative run
  logic [7:0] broken_beat;

  initial begin
    if ($test$plusargs("break_hold")) begin
      wait (windows_checked == 1);
      @(posedge clk_core iff (!half_phase && u_wu.hold_valid));
      #10;
      broken_beat = u_wu.hold_beat ^ 8'h01;
      force u_wu.hold_beat = broken_beat;
      @(posedge clk_core);
      #10;
      release u_wu.hold_beat;
    end
    if ($test$plusargs("crowd_pairs")) begin
      wait (windows_checked == 1);
      @(posedge clk_core iff u_wu.select);
      #10;
      force u_wu.select = 1'b1;
      repeat (3) @(posedge clk_core);
      #10;
      release u_wu.select;
    end
    if ($test$plusargs("unknown_valid")) begin
      wait (windows_checked == 1);
      @(posedge clk_core);
      #10;
      force u_eq.p7_valid = 1'bx;
      @(posedge clk_core);
      #10;
      release u_eq.p7_valid;
    end
    if ($test$plusargs("corrupt_bin")) begin
      wait (windows_checked == 2);
      @(posedge clk_core iff fbin_valid);
      #10;
      force fbin_data = line[47:0] ^ 48'h1;
      @(posedge clk_core);
      #10;
      release fbin_data;
    end
    if ($test$plusargs("double_write")) begin
      wait (windows_checked == 1);
      @(posedge clk_core iff (u_wu.stage_valid[4] && half_phase));
      #10;
      force u_wu.est_write = 1'b1;
      @(posedge clk_core);
      #10;
      release u_wu.est_write;
    end
  end

  // load the case and run it
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "frequency path: no +case=DIR given");
    end
    $readmemh({case_dir, "/params.hex"}, params);
    stim_size = params[0];
    eq_size = params[1];
    desc_size = params[2];
    snr_size = params[3];
    if (stim_size > MAX_CYCLES || eq_size > MAX_BEATS || desc_size > MAX_BLOCKS || snr_size > MAX_BLOCKS) begin
      $fatal(1, "frequency path: case larger than the testbench arrays");
    end
    cfg_wu = params[4][15:0];
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/eqbin.hex"}, eq_expect);
    $readmemh({case_dir, "/desc.hex"}, desc_expect);
    $readmemh({case_dir, "/snr.hex"}, snr_expect);
    $display("frequency path: %s, cfg_wu %04h, %0d cycles, %0d beats, %0d descriptors, %0d summaries expected",
             case_dir, cfg_wu, params[0], params[1], params[2], params[3]);
    wait (cycle == params[0]);
    @(posedge clk_core);
    if (window_open && est_writes[255] != 0) begin
      check_window();
    end
    if (eq_count != eq_size || desc_count != desc_size
        || snr_count != snr_size) begin
      $error("counts: %0d of %0d beats, %0d of %0d descriptors, %0d of %0d summaries",
             eq_count, eq_size, desc_count, desc_size, snr_count,
             snr_size);
      errors++;
    end
    if (windows_checked < 3) begin
      $error("estimate: only %0d frame refreshes checked", windows_checked);
      errors++;
    end
    if (pilot_phase[0] == 0 || pilot_phase[1] == 0) begin
      $error("coverage: pilot blocks started in half_phase 0 %0d times and 1 %0d times",
             pilot_phase[0], pilot_phase[1]);
      errors++;
    end
    $display("frequency path: %0d beats, %0d descriptors, %0d summaries, %0d frame refreshes checked",
             eq_count, desc_count, snr_count, windows_checked);
    $display("frequency path: pilot blocks started %0d times in half_phase 0 and %0d times in 1",
             pilot_phase[0], pilot_phase[1]);
    if (errors == 0) begin
      $display("frequency path: PASS");
    end else begin
      $error("frequency path: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
