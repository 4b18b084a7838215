`timescale 1ns/1ps
// Gallarate-FDE status registers after a case
//
// Plays one case of tests/cases (+case=NAME, workload_p1 by default) from reset
// to its last output through the ports of fde_rx, with the transform engine,
// decoder, profile report and ring models of tb/. It compares every eqbin beat,
// LLR word and profile report with the case, and then reads HP_STATUS,
// HEADER_COUNT and FRAME_SNR over the ring and compares each whole register
// with the model's, from the case's status.hex (model/case_status.py). The run
// ends with BENCH PASS only when every comparison held.
module fde_rx_status_tb;

  // limits from the specification
  localparam int BEATS = 256;
  localparam int CORE_RESET_MIN = 64;
  localparam int RING_RESET_MIN = 4;
  localparam int RING_RESET_WAIT = 5;
  localparam int ROUND_TRIP_MAX = 1024;
  localparam int MAX_LINES = 1 << 18;
  localparam int WATCHDOG_CYCLES = 400000;

  // registers
  localparam logic [15:0] REG_HP_STATUS = 16'h0007;
  localparam logic [15:0] REG_HEADER_COUNT = 16'h0008;
  localparam logic [15:0] REG_FRAME_SNR = 16'h0009;
  localparam int ST_DONE = 1;
  localparam string REGISTER_NAMES [3] = '{"HP_STATUS", "HEADER_COUNT", "FRAME_SNR"};
  localparam logic [15:0] REGISTER_ADDRESSES [3] = '{REG_HP_STATUS, REG_HEADER_COUNT, REG_FRAME_SNR};

  // clocks
  real  core_period_ns = 0.888889;
  real  core_high_ns;
  real  core_low_ns;
  real  ring_period_ns = 10.0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  // ports
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        fbin_valid = 1'b0;
  logic        fbin_sob = 1'b0;
  logic        fbin_sof = 1'b0;
  logic [47:0] fbin_data = '0;
  wire  [7:0]  scan_out;
  wire         eqbin_valid;
  wire         eqbin_sob;
  wire  [55:0] eqbin_data;
  wire         tsym_valid;
  wire         tsym_sob;
  wire  [55:0] tsym_data;
  wire         llr_valid;
  wire         llr_sof;
  wire  [79:0] llr_data;
  wire         llr_credit;
  wire         prof_valid;
  wire  [15:0] prof_data;
  wire         prof_phase;
  wire         ring_in_valid;
  wire  [7:0]  ring_in_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  fde_rx dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .fbin_valid     (fbin_valid),
    .fbin_sob       (fbin_sob),
    .fbin_sof       (fbin_sof),
    .fbin_data      (fbin_data),
    .eqbin_valid    (eqbin_valid),
    .eqbin_sob      (eqbin_sob),
    .eqbin_data     (eqbin_data),
    .tsym_valid     (tsym_valid),
    .tsym_sob       (tsym_sob),
    .tsym_data      (tsym_data),
    .llr_valid      (llr_valid),
    .llr_sof        (llr_sof),
    .llr_data       (llr_data),
    .llr_credit     (llr_credit),
    .prof_valid     (prof_valid),
    .prof_data      (prof_data),
    .prof_phase     (prof_phase),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  fde_te_model u_te (
    .clk_core    (clk_core),
    .eqbin_valid (eqbin_valid),
    .eqbin_sob   (eqbin_sob),
    .tsym_valid  (tsym_valid),
    .tsym_sob    (tsym_sob),
    .tsym_data   (tsym_data)
  );

  fde_decoder_model u_decoder (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .llr_valid  (llr_valid),
    .llr_sof    (llr_sof),
    .llr_data   (llr_data),
    .llr_credit (llr_credit)
  );

  fde_prof_monitor u_prof (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .prof_valid (prof_valid),
    .prof_data  (prof_data),
    .prof_phase (prof_phase)
  );

  fde_ring_bfm u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // the case
  string       case_name = "workload_p1";
  logic [31:0] params [9];
  logic [50:0] fbin_lines [MAX_LINES];
  logic [56:0] eq_expected [MAX_LINES];
  logic [47:0] ring_writes [$];
  logic [31:0] status_expected [3];

  // bench state
  int errors = 0;
  int cycle = 0;
  bit playing = 0;
  int play_start = 0;
  int play_line = 0;
  int eq_seen = 0;

  task automatic note_error(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %s", text);
  endtask

  task automatic progress(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  task automatic stop_run(input string text);
    $display("ERROR %s", text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // core clock at the run's period, ring clock off the core edges
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = $floor(core_period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #4.1;
    forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core)
    cycle++;

  // end a run that hangs
  always @(negedge clk_core) begin
    if (cycle > WATCHDOG_CYCLES)
      stop_run($sformatf("watchdog: run still going after %0d core cycles", cycle));
  end

  // drive the fbin schedule, line n in cycle play_start + n
  always @(negedge clk_core) begin
    logic [50:0] line;
    if (playing && cycle >= play_start) begin
      line = fbin_lines[play_line];
      {fbin_valid, fbin_sof, fbin_sob, fbin_data} <= line;
      play_line++;
      if (play_line >= params[0])
        playing = 0;
    end else begin
      fbin_valid <= 1'b0;
      fbin_sof <= 1'b0;
      fbin_sob <= 1'b0;
    end
  end

  // compare every eqbin beat with the case
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && eqbin_valid === 1'b1) begin
      if (eq_seen >= params[2])
        note_error($sformatf("eqbin: cycle %0d: beat %0d beyond the %0d of the case", cycle, eq_seen, params[2]));
      else if ({eqbin_sob, eqbin_data} !== eq_expected[eq_seen])
        note_error($sformatf("eqbin: cycle %0d: beat %0d expected %h, seen %h", cycle, eq_seen,
                             eq_expected[eq_seen], {eqbin_sob, eqbin_data}));
      eq_seen++;
    end
  end

  // a file that the case must have
  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      stop_run($sformatf("case: cannot open %s", path));
    $fclose(fd);
  endtask

  // hex words of a file, one a line, with // comment lines skipped
  task automatic read_words(input string path, input int most, output logic [47:0] words [$], output bit bad);
    int fd;
    string line;
    logic [47:0] word;
    words.delete();
    bad = 0;
    fd = $fopen(path, "r");
    while ($fgets(line, fd) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", word) != 1 || words.size() >= most) begin
        bad = 1;
        break;
      end
      words.push_back(word);
    end
    $fclose(fd);
  endtask

  localparam string CASE_FILES [6] = '{"fbin.hex", "eqbin.hex", "tsym.hex", "llr.hex", "prof.hex", "ring.hex"};

  task automatic load_case();
    string dir;
    logic [47:0] words [$];
    bit bad;
    dir = {"tests/cases/", case_name, "/"};
    foreach (params[i]) params[i] = '0;
    require_file({dir, "params.hex"});
    $readmemh({dir, "params.hex"}, params);
    if (params[0] == 0 || params[0] > MAX_LINES || params[2] > MAX_LINES || params[3] > MAX_LINES)
      stop_run($sformatf("case %s: sizes %0d, %0d and %0d outside 1 to %0d", case_name, params[0], params[2], params[3],
                         MAX_LINES));
    if (params[1] == 0 || params[1] + BEATS > ROUND_TRIP_MAX || params[8] > 3)
      stop_run($sformatf("case %s: round trip %0d or divider count %0d outside the specification's range", case_name,
                         params[1], params[8]));
    foreach (CASE_FILES[i])
      require_file({dir, CASE_FILES[i]});
    $readmemh({dir, "fbin.hex"}, fbin_lines);
    $readmemh({dir, "eqbin.hex"}, eq_expected);
    u_te.load({dir, "tsym.hex"}, params[3]);
    u_te.round_trip = params[1];
    u_decoder.load({dir, "llr.hex"}, params[4]);
    u_decoder.initial_credits = params[6];
    u_prof.load({dir, "prof.hex"}, params[5]);
    read_words({dir, "ring.hex"}, 64, ring_writes, bad);
    if (bad)
      stop_run($sformatf("case %s: ring.hex holds a line that is not a register write", case_name));
    require_file({dir, "status.hex"});
    read_words({dir, "status.hex"}, 3, words, bad);
    if (bad)
      stop_run($sformatf("case %s: status.hex holds a line that is not a register, or more than 3 registers", case_name));
    if (words.size() != 3)
      stop_run($sformatf("case %s: status.hex gives %0d registers, 3 expected", case_name, words.size()));
    foreach (status_expected[i])
      status_expected[i] = words[i][31:0];
    progress($sformatf("case %s: %0d input lines, round trip %0d, %0d eqbin beats, %0d llr words, %0d reports, %0d register writes, divider count %0d at line 0",
                       case_name, params[0], params[1], params[2], params[4], params[5], ring_writes.size(), params[8]));
  endtask


  // both resets for at least their minimum lengths, then the node's wait
  task automatic reset_both();
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    rst_ring_n <= 1'b0;
    fork
      repeat (CORE_RESET_MIN + 1) @(negedge clk_core);
      repeat (RING_RESET_MIN + 1) @(negedge clk_ring);
    join
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    @(negedge clk_ring);
    rst_ring_n <= 1'b1;
    repeat (RING_RESET_WAIT) @(negedge clk_ring);
    progress("reset: both released");
  endtask

  task automatic run_case();
    int status;
    int waited;
    logic [31:0] data;

    // the case's register writes
    foreach (ring_writes[i]) begin
      u_ring.write_register(ring_writes[i][47:32], ring_writes[i][31:0], status);
      if (status != ST_DONE)
        note_error($sformatf("ring: write of %h to %h ended with status %0d", ring_writes[i][31:0], ring_writes[i][47:32],
                             status));
    end

    // Line 0 goes in the cycle whose divider count the case names. The count is 0 in the cycle after a prof_phase
    // cycle.
    u_te.flush();
    u_te.next_block = 0;
    u_te.enabled = 1;
    u_decoder.checking = 1;
    u_prof.checking = 1;
    @(negedge clk_core iff prof_phase === 1'b1);
    play_start = cycle + 1 + params[8];
    play_line = 0;
    playing = 1;
    progress($sformatf("replay: %0d lines from cycle %0d", params[0], play_start));

    // wait for every output of the case
    waited = 0;
    while ((playing || u_te.pending() > 0 || eq_seen < params[2] || u_decoder.received < params[4] ||
            u_prof.received < params[5]) && waited < params[0] + 4 * ROUND_TRIP_MAX) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (64) @(negedge clk_core);
    progress($sformatf("drain: eqbin %0d of %0d beats, llr %0d of %0d words, reports %0d of %0d", eq_seen, params[2],
                       u_decoder.received, params[4], u_prof.received, params[5]));
    if (eq_seen != params[2] || u_decoder.received != params[4] || u_prof.received != params[5])
      note_error("drain: the case's outputs did not all come");

    // the status registers against the model's
    foreach (REGISTER_ADDRESSES[i]) begin
      u_ring.read_register(REGISTER_ADDRESSES[i], data, status);
      if (status != ST_DONE)
        note_error($sformatf("ring: read of %s ended with status %0d", REGISTER_NAMES[i], status));
      else if (data !== status_expected[i])
        note_error($sformatf("status: %s reads %h, the model's is %h", REGISTER_NAMES[i], data, status_expected[i]));
      else
        progress($sformatf("status: %s reads %h, the model's", REGISTER_NAMES[i], data));
    end
  endtask

  initial begin
    int total;
    void'($value$plusargs("case=%s", case_name));
    $display("[0] bench: case %s", case_name);
    load_case();
    reset_both();
    run_case();
    total = errors + u_te.errors + u_decoder.errors + u_prof.errors + u_ring.errors;
    progress($sformatf("summary: bench %0d, tsym %0d, llr %0d, prof %0d, ring %0d errors", errors, u_te.errors,
                       u_decoder.errors, u_prof.errors, u_ring.errors));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
