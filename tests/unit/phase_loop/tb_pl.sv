// Phase loop unit testbench
module tb_pl;
  import fde_pkg::*;

  localparam int MAX_CYCLES = 16384;
  localparam int RESET_CYCLES = 20;

  logic                  clk_core;
  logic                  rst_core;
  logic                  tsym_valid;
  logic                  tsym_sob;
  logic [TSYM_WIDTH-1:0] tsym_data;
  logic                  desc_write;
  logic [10:0]           desc_data;
  logic [31:0]           prof_word;
  logic                  prof_load;
  logic [15:0]           cfg_pl;
  logic [15:0]           sts_pl;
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
  logic [23:0]           pl_freq;
  logic [23:0]           pl_ref;
  logic [3:0]            pl_blocks;

  logic [127:0] stimulus [MAX_CYCLES];
  logic [135:0] expected [MAX_CYCLES];
  logic [135:0] actual;
  string        folder;
  int           cycles;
  int           length_file;
  int           errors;
  int           beats;
  int           hit_beat;
  int           moved_beat;
  logic [47:0]  reference;

  fde_pl dut (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .tsym_valid(tsym_valid),
    .tsym_sob(tsym_sob),
    .tsym_data(tsym_data),
    .desc_write(desc_write),
    .desc_data(desc_data),
    .prof_word(prof_word),
    .prof_load(prof_load),
    .cfg_pl(cfg_pl),
    .sts_pl(sts_pl),
    .dm_valid(dm_valid),
    .dm_sob(dm_sob),
    .dm_type(dm_type),
    .dm_first(dm_first),
    .dm_sym(dm_sym),
    .dm_scale(dm_scale),
    .hdr_valid(hdr_valid),
    .hdr_first(hdr_first),
    .hdr_last(hdr_last),
    .hdr_bits(hdr_bits),
    .pl_freq(pl_freq),
    .pl_ref(pl_ref),
    .pl_blocks(pl_blocks)
  );

  assign actual = {pl_blocks, pl_ref, dm_valid, dm_sob, dm_type, dm_first, dm_sym, dm_scale,
                   hdr_valid, hdr_first, hdr_last, hdr_bits, pl_freq, sts_pl};

  // apply one line of stimulus
  task automatic drive(input logic [127:0] line);
    tsym_data = line[55:0];
    tsym_sob = line[56];
    tsym_valid = line[57];
    desc_data = line[68:58];
    desc_write = line[69];
    prof_word = line[101:70];
    prof_load = line[102];
    cfg_pl = line[118:103];
    rst_core = line[120];
  endtask

  initial begin
    clk_core = 1'b0;
    errors = 0;
    beats = 0;
    hit_beat = -1;
    moved_beat = -1;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    length_file = $fopen({folder, "/length.txt"}, "r");
    if (length_file == 0 || $fscanf(length_file, "%d", cycles) != 1) begin
      $fatal(1, "%s: no length.txt", folder);
    end
    $fclose(length_file);
    if (cycles <= RESET_CYCLES || cycles > MAX_CYCLES) begin
      $fatal(1, "%s: stimulus missing or too short", folder);
    end
    $display("case %s: %0d cycles", folder, cycles);

    for (int c = 0; c < cycles; c++) begin
      drive(stimulus[c]);
      #1;
      // check for unknown control outputs
      if (c >= 1 && ^{dm_valid, dm_sob, dm_type, dm_first, dm_scale, hdr_valid, hdr_first, hdr_last, pl_freq, pl_ref, pl_blocks, sts_pl} === 1'bx) begin
        errors++;
        $display("  cycle %0d: unknown control output", c);
      end
      if (c >= RESET_CYCLES && actual !== expected[c]) begin
        errors++;
        if (errors <= 10) begin
          $display("  cycle %0d: got %034h expected %034h", c, actual, expected[c]);
        end
      end

      // measure the loop latency
      if (dm_valid === 1'b1 && c >= RESET_CYCLES) begin
        if (beats == 0) begin
          reference = dm_sym;
        end else if (hit_beat < 0 && dm_sym !== reference) begin
          hit_beat = beats;
        end else if (hit_beat >= 0 && moved_beat < 0 && dm_sym !== reference) begin
          moved_beat = beats;
        end
        beats++;
      end
      if (c % 2000 == 0) begin
        $display("  cycle %0d, %0d mismatches so far", c, errors);
      end
      #4 clk_core = 1'b1;
      #5 clk_core = 1'b0;
    end

    if ($test$plusargs("latency")) begin
      if (hit_beat < 0 || moved_beat < 0) begin
        $display("  loop latency not seen");
        errors++;
      end else begin
        $display("  loop latency %0d cycles (slicer decision to corrected derotator output)", moved_beat - hit_beat);
        if (moved_beat - hit_beat > 9) begin
          errors++;
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d mismatching cycles", folder, errors);
    end
    $display("PASS %s", folder);
    $finish;
  end

endmodule
