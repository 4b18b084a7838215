`timescale 1ns/1ps
// Gallarate-FDE testbench
module fde_rx_tb;

  // limits from the specification
  localparam int BEATS = 256;
  localparam int CORE_RESET_MIN = 64;
  localparam int RING_RESET_MIN = 4;
  localparam int RING_RESET_WAIT = 5;
  localparam int ROUND_TRIP_MAX = 1024;
  localparam int CREDIT_WAIT_MIN = 8;
  localparam int LOOP_LATENCY_MAX = 9;
  localparam int HEADER_LATENCY_MAX = 28;
  localparam int HEADER_TABLE_MIN = 10;
  localparam int HEADER_TABLE_MAX = 13;
  localparam int MAX_LINES = 1 << 18;
  localparam int MAX_FRAMES = 256;
  localparam int WATCHDOG_CYCLES = 400000;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CFG_WU = 16'h0001;
  localparam logic [15:0] REG_CFG_PL = 16'h0002;
  localparam logic [15:0] REG_CFG_DM = 16'h0003;
  localparam logic [15:0] REG_STS_WU = 16'h0004;
  localparam logic [15:0] REG_STS_PL = 16'h0005;
  localparam logic [15:0] REG_STS_DM = 16'h0006;
  localparam logic [15:0] REG_HP_STATUS = 16'h0007;
  localparam logic [15:0] REG_HEADER_COUNT = 16'h0008;
  localparam logic [15:0] REG_FRAME_SNR = 16'h0009;
  localparam logic [15:0] REG_HP_CONFIG = 16'h000A;
  localparam logic [15:0] REG_PROFILE = 16'h0010;
  localparam logic [15:0] REG_THRESHOLD = 16'h0020;
  localparam logic [15:0] REG_UNMAPPED = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h46444531;
  localparam int ST_DONE = 1;
  localparam int ST_RESET = 2;
  localparam int ST_ADDRESS = 4;
  localparam int ST_BUSY = 8;

  // clocks
  real core_period_ns = 0.888889;
  real core_high_ns = 0.0;
  real core_low_ns = 0.0;
  real ring_period_ns = 10.0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  bit   core_clock_stopped = 0;

  // ports
  logic        rst_core_n = '0;
  logic        rst_ring_n = '0;
  logic        test_mode = '0;
  logic        scan_en = '0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        fbin_valid = '0;
  logic        fbin_sob = '0;
  logic        fbin_sof = '0;
  logic [47:0] fbin_data = '0;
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  // case data
  string       test_name = "workload";
  logic [31:0] params [9];
  logic [50:0] fbin_lines [MAX_LINES];
  logic [56:0] eq_expected [MAX_LINES];
  int          fbin_count = 0;
  int          eq_count = 0;
  int          frame_line [MAX_FRAMES];
  int          frame_block [MAX_FRAMES];
  int          frame_count = 0;
  logic [47:0] ring_writes [$];

  // bench state
  int  cycle = 0;
  int  errors = 0;
  int  shown = 0;
  bit  play_on = 0;
  int  play_pointer = 0;
  int  play_end = 0;
  int  play_start = 0;
  bit  eq_checking = 0;
  bit  eq_idle = 0;
  int  eq_pointer = 0;
  int  eq_sob_cycle [MAX_LINES / BEATS];
  int  eq_last_cycle = 0;
  int  core_release_cycle = -1;

  // progress and errors
  task automatic note_error(input string text);
    errors++;
    if (shown < 40) $display("ERROR %s", text);
    shown++;
  endtask

  task automatic progress(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  // core clock from the period that the run passes
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = $floor(core_period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
      wait (!core_clock_stopped);
    end
  end

  // ring clock, asynchronous and started off the core edges
  initial begin
    #3.217;
    forever begin
      #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
    end
  end

  // count core cycles and take the resets on the rising edge, so that every reader at the falling edge agrees
  logic core_released = '0;

  always @(posedge clk_core) begin
    cycle++;
    core_released <= rst_core_n;
  end

  // end a run that hangs, also with clk_core stopped
  always @(negedge clk_core) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: run still going after %0d core cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    #(WATCHDOG_CYCLES * 1.25);
    $display("ERROR watchdog: run still going after %0d ns", WATCHDOG_CYCLES * 5 / 4);
    $display("BENCH FAIL");
    $finish;
  end

  // note when each reset is released
  always @(negedge clk_core) begin
    if (core_released !== 1'b1)
      core_release_cycle = -1;
    else if (core_release_cycle < 0)
      core_release_cycle = cycle;
  end

  // play the fbin schedule
  always @(negedge clk_core) begin
    logic [50:0] line;
    if (play_on && cycle >= play_start) begin
      line = fbin_lines[play_pointer];
      fbin_valid <= line[50];
      fbin_sof <= line[49];
      fbin_sob <= line[48];
      fbin_data <= line[47:0];
      play_pointer++;
      if (play_pointer >= play_end)
        play_on = 0;
    end else begin
      fbin_valid <= 1'b0;
      fbin_sof <= 1'b0;
      fbin_sob <= 1'b0;
    end
  end

  // check eqbin beats against the case
  always @(negedge clk_core) begin
    logic [56:0] seen;
    if (core_release_cycle >= 0 && cycle - core_release_cycle > 16 && $isunknown({eqbin_valid, llr_valid}))
      note_error($sformatf("cycle %0d: eqbin_valid %b llr_valid %b unknown after reset", cycle, eqbin_valid, llr_valid));
    if (eqbin_valid === 1'b1) begin
      seen = {eqbin_sob, eqbin_data};
      if (eq_idle) begin
        note_error($sformatf("cycle %0d: eqbin beat sob %0b data %h while eqbin must stay idle",
                             cycle, eqbin_sob, eqbin_data));
      end else if (eq_checking) begin
        if (eq_pointer >= eq_count) begin
          note_error($sformatf("cycle %0d: eqbin beat %0d beyond the %0d expected", cycle, eq_pointer, eq_count));
        end else if (seen !== eq_expected[eq_pointer]) begin
          note_error($sformatf("cycle %0d: eqbin beat %0d (block %0d beat %0d) expected sob %0b data %h, seen sob %0b data %h",
                               cycle, eq_pointer, eq_pointer / BEATS, eq_pointer % BEATS,
                               eq_expected[eq_pointer][56], eq_expected[eq_pointer][55:0], eqbin_sob, eqbin_data));
        end
        if (eqbin_sob === 1'b1 && eq_pointer % BEATS == 0) begin
          eq_sob_cycle[eq_pointer / BEATS] = cycle;
          if (eq_pointer / BEATS % 8 == 0)
            progress($sformatf("eqbin: block %0d starts, %0d of %0d beats checked, %0d errors",
                               eq_pointer / BEATS, eq_pointer, eq_count, errors));
        end
        eq_pointer++;
        eq_last_cycle = cycle;
      end
    end
  end

  // read a case from tests/cases
  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR case: cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    int fd;
    int count;
    logic [47:0] word;
    string line;
    dir = {"tests/cases/", name, "/"};
    require_file({dir, "params.hex"});
    require_file({dir, "fbin.hex"});
    require_file({dir, "eqbin.hex"});
    require_file({dir, "tsym.hex"});
    require_file({dir, "llr.hex"});
    require_file({dir, "prof.hex"});
    foreach (params[i]) params[i] = '0;
    $readmemh({dir, "params.hex"}, params);
    if (params[0] > MAX_LINES || params[2] > MAX_LINES || params[3] > MAX_LINES || params[0] == 0) begin
      $display("ERROR case %s: sizes %0d %0d %0d outside the bench's limit %0d", name, params[0], params[2], params[3], MAX_LINES);
      $display("BENCH FAIL");
      $finish;
    end
    if (params[1] + BEATS > ROUND_TRIP_MAX || params[1] == 0)
      note_error($sformatf("case %s: round trip %0d breaks the 1024-cycle bound", name, params[1]));
    if (params[8] > 3)
      note_error($sformatf("case %s: divider phase %0d outside 0 to 3", name, params[8]));
    foreach (fbin_lines[i]) fbin_lines[i] = '0;
    foreach (eq_expected[i]) eq_expected[i] = '0;
    $readmemh({dir, "fbin.hex"}, fbin_lines);
    $readmemh({dir, "eqbin.hex"}, eq_expected);
    fbin_count = params[0];
    eq_count = params[2];
    u_te.load({dir, "tsym.hex"}, params[3]);
    u_te.round_trip = params[1];
    u_decoder.load({dir, "llr.hex"}, params[4]);
    u_decoder.initial_credits = params[6];
    u_prof.load({dir, "prof.hex"}, params[5]);
    index_frames();

    // optional register writes
    ring_writes.delete();
    fd = $fopen({dir, "ring.hex"}, "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        if (line.len() >= 2 && line.substr(0, 1) == "//")
          continue;
        count = $sscanf(line, "%h", word);
        if (count == 1)
          ring_writes.push_back(word);
      end
      $fclose(fd);
    end
    progress($sformatf("case %s: %0d input cycles, %0d frames, round trip %0d, %0d eqbin beats, %0d tsym beats, %0d llr words, %0d reports, %0d credits, %0d register writes, divider phase %0d at line 0",
                       name, fbin_count, frame_count, params[1], eq_count, params[3], params[4], params[5], params[6], ring_writes.size(), params[8]));
  endtask

  // find frame starts in the schedule
  task automatic index_frames();
    int blocks;
    frame_count = 0;
    blocks = 0;
    for (int i = 0; i < fbin_count; i++) begin
      if (fbin_lines[i][50] && fbin_lines[i][48]) begin
        if (fbin_lines[i][49] && frame_count < MAX_FRAMES) begin
          frame_line[frame_count] = i;
          frame_block[frame_count] = blocks;
          frame_count++;
        end
        blocks++;
      end
    end
  endtask

  // hold every input idle
  task automatic idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fbin_valid = 1'b0;
    fbin_sob = 1'b0;
    fbin_sof = 1'b0;
    fbin_data = '0;
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // assert both resets for their minimum length
  task automatic reset_both();
    progress("reset: rst_core_n and rst_ring_n low together");
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    rst_ring_n <= 1'b0;
    fork
      wait_core(CORE_RESET_MIN);
      wait_ring(RING_RESET_MIN);
    join
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    @(negedge clk_ring);
    rst_ring_n <= 1'b1;
    progress("reset: both released");

    // wait until the node takes packets again
    wait_ring(RING_RESET_WAIT);
  endtask

  // write the case's registers over the ring
  task automatic apply_ring_writes();
    int status;
    foreach (ring_writes[i]) begin
      u_ring.write_register(ring_writes[i][47:32], ring_writes[i][31:0], status);
      if (status != ST_DONE)
        note_error($sformatf("ring: write of %h to register %h ended with status %0d, DONE expected", ring_writes[i][31:0], ring_writes[i][47:32], status));
      else
        progress($sformatf("ring: wrote %h to register %h", ring_writes[i][31:0], ring_writes[i][47:32]));
    end
  endtask

  // start checking from the first line of the case
  task automatic arm_checks();
    eq_pointer = 0;
    eq_checking = 1;
    eq_idle = 0;
    u_te.flush();
    u_te.next_block = 0;
    u_te.enabled = 1;
    u_decoder.received = 0;
    u_decoder.frames_seen = 0;
    u_decoder.checking = 1;
    u_prof.received = 0;
    u_prof.checking = 1;
  endtask

  // play lines first to last - 1, with line first in core cycle start
  task automatic play(input int first, input int last, input int start);
    play_pointer = first;
    play_end = last;
    play_start = start;
    play_on = 1;
  endtask

  // wait until every expected output has come out
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((play_on || u_te.pending() > 0 || eq_pointer < eq_count ||
            u_decoder.received < u_decoder.expected_count || u_prof.received < u_prof.expected_count)
           && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    wait_core(64);
    progress($sformatf("drain: eqbin %0d of %0d beats, llr %0d of %0d words, reports %0d of %0d",
                       eq_pointer, eq_count, u_decoder.received, u_decoder.expected_count,
                       u_prof.received, u_prof.expected_count));
    if (eq_pointer != eq_count)
      note_error($sformatf("eqbin: %0d beats seen, %0d expected", eq_pointer, eq_count));
    if (u_decoder.received != u_decoder.expected_count)
      note_error($sformatf("llr: %0d words seen, %0d expected", u_decoder.received, u_decoder.expected_count));
    if (u_prof.received != u_prof.expected_count)
      note_error($sformatf("prof: %0d reports seen, %0d expected", u_prof.received, u_prof.expected_count));
  endtask

  // sustained symbols per cycle from the second frame on
  task automatic report_throughput(input bit figure);
    int first_block;
    int blocks;
    int window;
    real rate;
    first_block = (frame_count > 1) ? frame_block[1] : 0;
    blocks = eq_count / BEATS - first_block;
    if (blocks < 1 || eq_pointer != eq_count) begin
      note_error("throughput: no complete steady window to measure");
      return;
    end
    window = eq_last_cycle - eq_sob_cycle[first_block] + 1;
    rate = 2.0 * BEATS * blocks / window;
    progress($sformatf("throughput: %0d blocks (%0d symbols) left eqbin in %0d cycles from block %0d on",
                       blocks, 2 * BEATS * blocks, window, first_block));
    if (rate < 2.0)
      note_error($sformatf("throughput: %0.4f symbols per cycle, at least 2.0 expected", rate));
    else if (errors == 0 && figure)
      $display("FIGURE symbols_per_cycle %0.4f", rate);
  endtask

  // final verdict
  task automatic finish_run();
    int total;
    total = errors + u_te.errors + u_decoder.errors + u_prof.errors + u_ring.errors;
    progress($sformatf("summary: bench %0d, tsym %0d, llr %0d, prof %0d, ring %0d errors; %0d prof_phase cycles and %0d report edges checked",
                       errors, u_te.errors, u_decoder.errors, u_prof.errors, u_ring.errors,
                       u_prof.phases_checked, u_prof.edges_checked));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [31:0] profile_reset(input int p);
    case (p % 4)
      0: return 32'h00B5016C;
      1: return 32'h00510329;
      2: return 32'h0027867E;
      default: return 32'h0013CCFB;
    endcase
  endfunction

  function automatic logic [31:0] threshold_reset(input int i);
    return (i == 0) ? 32'h80604000 : 32'hFFFFFFFF;
  endfunction

  // read a register and compare
  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    int status;
    u_ring.read_register(address, data, status);
    if (status != ST_DONE)
      note_error($sformatf("ring: read of %s (%h) ended with status %0d, DONE expected", what, address, status));
    else if (data !== value)
      note_error($sformatf("ring: %s (%h) expected %h, seen %h", what, address, value, data));
    else
      progress($sformatf("ring: %s (%h) reads %h as expected", what, address, data));
  endtask

  // expected outputs of the first frames of the case, or all with -1
  int play_limit = 0;

  task automatic limit_case(input int frames);
    if (frames < 0 || frames >= frame_count) begin
      eq_count = params[2];
      u_decoder.expected_count = params[4];
      u_prof.expected_count = params[5];
      play_limit = fbin_count;
    end else begin
      eq_count = frame_block[frames] * BEATS;
      u_decoder.expected_count = u_decoder.words_before_frame(frames);
      u_prof.expected_count = (frames < params[5]) ? frames : params[5];
      play_limit = frame_line[frames];
    end
  endtask

  // Each case names the divider count of its line 0. The count is 0 in the cycle after a
  // prof_phase cycle, so line 0 goes that many cycles later.
  task automatic start_replay(input int frames, input int delay);
    int start;
    limit_case(frames);
    arm_checks();
    u_decoder.forbid = 0;
    u_prof.forbid = 0;
    @(negedge clk_core iff prof_phase === 1'b1);
    start = cycle + 1 + params[8] + delay;
    play(0, play_limit, start);
    progress($sformatf("replay: %0d input cycles from cycle %0d (%0d after prof_phase, divider count %0d at line 0), %0d eqbin beats, %0d llr words, %0d reports expected",
                       play_limit, start, 1 + params[8] + delay, (params[8] + delay) % 4, eq_count, u_decoder.expected_count, u_prof.expected_count));
  endtask

  task automatic finish_replay();
    drain(play_limit + 4 * ROUND_TRIP_MAX);
  endtask

  // run a case from reset to its last output
  task automatic run_case(input string name);
    load_case(name);
    reset_both();
    apply_ring_writes();
    start_replay(-1, 0);
    finish_replay();
  endtask

  // header latency of every header seen since the last replay
  int header_latency_max = -1;
  int last_header_phase = 0;

  task automatic measure_headers(input int frames, input string label);
    int header_block;
    int last_symbol;
    int report;
    int latency;
    int phase;
    for (int f = 0; f < frames && f < u_prof.report_cycles.size(); f++) begin
      header_block = frame_block[f] + 2;
      last_symbol = u_te.block_start[header_block] + 223;
      report = u_prof.report_cycles[f];
      latency = report - 1 - last_symbol;
      phase = (last_symbol - u_prof.first_phase_cycle) % 4;
      if (phase < 0)
        phase += 4;
      last_header_phase = phase;
      progress($sformatf("header: %s frame %0d, last header symbol at tsym in cycle %0d (divider phase %0d), report in cycle %0d, latency %0d cycles",
                         label, f, last_symbol, phase, report, latency));
      if (latency > HEADER_LATENCY_MAX || latency < 1)
        note_error($sformatf("header: latency %0d cycles, at most %0d allowed", latency, HEADER_LATENCY_MAX));
      else if (latency < HEADER_TABLE_MIN || latency > HEADER_TABLE_MAX + 1)
        progress($sformatf("header: note, latency %0d lies outside the %0d to %0d cycles of the header and profile section and the report cycle",
                           latency, HEADER_TABLE_MIN, HEADER_TABLE_MAX));
      if (latency > header_latency_max)
        header_latency_max = latency;
    end
    if (u_prof.report_cycles.size() < frames)
      note_error($sformatf("header: %0d reports for %0d headers", u_prof.report_cycles.size(), frames));
  endtask

  // status registers after a case has drained
  task automatic check_case_status();
    int good;
    int bad;
    int last_good;
    logic [31:0] data;
    good = 0;
    bad = 0;
    last_good = -1;
    for (int i = 0; i < u_prof.expected_count; i++) begin
      if (u_prof.expected[i][8]) begin
        good++;
        last_good = i;
      end else begin
        bad++;
      end
    end
    expect_register(REG_HEADER_COUNT, {16'(bad), 16'(good)}, "HEADER_COUNT, good and bad headers of the reports");
    u_ring.read_checked(REG_HP_STATUS, data);
    if (last_good >= 0 && (data[3:0] !== u_prof.expected[last_good][3:0] || data[22:16] !== u_prof.expected[last_good][15:9] ||
                           data[8] !== u_prof.expected[u_prof.expected_count - 1][8]))
      note_error($sformatf("ring: HP_STATUS reads %h, profile %h, CRC %b and sequence bits %h expected from the reports",
                           data, u_prof.expected[last_good][3:0], u_prof.expected[u_prof.expected_count - 1][8],
                           u_prof.expected[last_good][15:9]));
    else
      progress($sformatf("ring: HP_STATUS reads %h, matching the last reports", data));
    u_ring.read_checked(REG_STS_PL, data);
    if (data[6:0] !== 7'd0)
      note_error($sformatf("ring: STS_PL reads %h, no descriptor left, none dropped and the reset window closed expected", data));
    else
      progress($sformatf("ring: STS_PL reads %h, descriptor FIFO empty and no block dropped", data));
    u_ring.read_checked(REG_STS_WU, data);
    if (data[15:8] !== 8'(frame_count))
      note_error($sformatf("ring: STS_WU reads %h, %0d frame summaries expected", data, frame_count));
    else
      progress($sformatf("ring: STS_WU reads %h, one summary for each of the %0d frames", data, frame_count));
    expect_register(REG_STS_DM, 0, "STS_DM, no word dropped");
  endtask

  // test: a case from the model
  task automatic test_case(input string name);
    run_case(name);
    check_case_status();
    measure_headers(frame_count, name);
    if (name == "workload_p1")
      report_throughput(0);
    if (name == "workload") begin
      report_throughput(1);
      if (errors + u_te.errors + u_decoder.errors + u_prof.errors == 0)
        $display("FIGURE cycles %0d", cycle);
    end
  endtask

  // wait for a point with blocks inside the transform engine and credits outstanding
  task automatic wait_mid_traffic(input int after_line);
    int waited;
    waited = 0;
    while (!(play_on && play_pointer > after_line && u_te.active_block >= 0 && u_te.beat < 150 &&
             u_te.pending() >= 2 && u_decoder.outstanding > 0 && fbin_lines[play_pointer][50] &&
             !fbin_lines[play_pointer][48] && eq_pointer % BEATS > 0 && eq_pointer % BEATS < 40) &&
           waited < 4 * fbin_count) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 4 * fbin_count)
      note_error("reset: the stream never had blocks in the transform engine and credits outstanding together");
    progress($sformatf("reset: mid-traffic point, input line %0d, %0d blocks in the transform engine, %0d credits outstanding, eqbin beat %0d, llr word %0d",
                       play_pointer, u_te.pending(), u_decoder.outstanding, eq_pointer, u_decoder.received));
  endtask

  // core reset, with the ring reset if asked, in mid-traffic
  task automatic reset_mid_traffic(input bit with_ring, output int release_at);
    int block_end;
    int returns;
    bit first_fbin;
    bit first_tsym;

    // only the rest of the current block follows the reset
    block_end = play_pointer;
    while (block_end < fbin_count && fbin_lines[block_end][50] && !fbin_lines[block_end][48])
      block_end++;
    play_end = block_end;
    returns = u_te.pending();
    eq_checking = 0;
    u_decoder.checking = 0;
    u_prof.checking = 0;

    rst_core_n <= 1'b0;
    if (with_ring)
      rst_ring_n <= 1'b0;
    progress($sformatf("reset: rst_core_n%s low for %0d core cycles in mid-traffic, %0d blocks in the transform engine",
                       with_ring ? string'(" and rst_ring_n") : string'(""), CORE_RESET_MIN, returns));
    wait_core(6);
    eq_idle = 1;
    u_prof.forbid = 1;
    wait_core(CORE_RESET_MIN - 6);
    rst_core_n <= 1'b1;
    if (with_ring)
      rst_ring_n <= 1'b1;
    release_at = cycle;
    u_decoder.forbid = 1;

    // check the accesses in the first cycle after the reset
    @(negedge clk_core);
    first_fbin = play_on;
    first_tsym = (u_te.active_block >= 0);
    progress($sformatf("reset: released in cycle %0d, fbin beat %0d and tsym beat %0d in the first cycle after it",
                       release_at, first_fbin, first_tsym));
    if (!first_fbin || !first_tsym)
      note_error("reset: the bench did not place an fbin and a tsym beat in the first cycle after the reset");

    // check the decoder's initial credits
    wait_core(CREDIT_WAIT_MIN + 4);
    if (u_decoder.first_credit_cycle - release_at != CREDIT_WAIT_MIN)
      note_error($sformatf("reset: first credit %0d cycles after rst_core_n rose, the bench must send it at exactly %0d",
                           u_decoder.first_credit_cycle - release_at, CREDIT_WAIT_MIN));
    else
      progress($sformatf("reset: decoder returned %0d initial credits from exactly %0d cycles after rst_core_n rose",
                         u_decoder.initial_credits, CREDIT_WAIT_MIN));
    progress($sformatf("reset: %0d words came while the decoder was in reset", u_decoder.words_in_reset));
  endtask

  // Start the frame inside the window for either synchronizer delay, so that its later blocks run past it.
  localparam int WINDOW_FRAME_DELAY = ROUND_TRIP_MAX - 8;

  // play frame 1 of the case inside the window after the reset, and expect nothing from it or the old blocks
  task automatic frame_in_window(input int release_at);
    logic [31:0] data;
    int start;
    while (play_on)
      @(negedge clk_core);
    start = release_at + WINDOW_FRAME_DELAY;
    play(frame_line[1], frame_line[2], start);
    progress($sformatf("reset: frame 1 of the case starts in cycle %0d, %0d cycles after rst_core_n rose, %0d blocks still to come back",
                       start, WINDOW_FRAME_DELAY, u_te.pending()));
    while (play_on || u_te.pending() > 0)
      @(negedge clk_core);
    wait_core(ROUND_TRIP_MAX);
    u_ring.read_checked(REG_STS_PL, data);
    if (data[6:0] !== 7'd0)
      note_error($sformatf("reset: STS_PL reads %h, no descriptor, no block dropped outside the window and the window closed expected",
                           data));
    else
      progress($sformatf("reset: STS_PL reads %h, the frame in the window and the old blocks left no eqbin beat, word, report or descriptor",
                         data));
  endtask

  // test: core reset alone in mid-traffic, then both resets together
  task automatic test_core_reset();
    logic [31:0] overflows;
    int release_at;
    load_case("short");
    reset_both();
    apply_ring_writes();
    start_replay(-1, 0);
    wait_mid_traffic((frame_count > 1) ? frame_line[1] : BEATS * 3);
    reset_mid_traffic(0, release_at);
    frame_in_window(release_at);
    apply_ring_writes();
    start_replay(-1, 0);

    // use up every credit once, so that a credit kept over the reset shows as a word without one
    while (u_decoder.frames_seen < 3 && play_on)
      @(negedge clk_core);
    u_decoder.stall = 1;
    progress($sformatf("reset: no credit for 120 cycles from llr word %0d, %0d outstanding", u_decoder.received, u_decoder.outstanding));
    wait_core(120);
    if (u_decoder.outstanding != 0)
      note_error($sformatf("reset: %0d credits still unused after 120 cycles without credit", u_decoder.outstanding));
    u_decoder.stall = 0;
    finish_replay();
    u_ring.read_checked(REG_STS_DM, overflows);
    if (overflows != 0)
      note_error($sformatf("reset: llr_overflows reads %0d after the core reset, 0 expected", overflows));
    else
      progress("reset: llr_overflows reads 0, every frame after the core reset matched");

    // both together, then the first two frames again
    reset_both();
    apply_ring_writes();
    start_replay(-1, 0);
    wait_mid_traffic(BEATS * 4);
    reset_mid_traffic(1, release_at);
    frame_in_window(release_at);
    apply_ring_writes();
    start_replay(2, 0);
    finish_replay();
    u_ring.read_checked(REG_STS_DM, overflows);
    if (overflows != 0)
      note_error($sformatf("reset: llr_overflows reads %0d after both resets, 0 expected", overflows));
  endtask

  // test: credit starvation without loss, then an overflow
  task automatic test_credits();
    int taken_at_stall;
    int outstanding_at_stall;
    int kept;
    int gap;
    int recorded;
    logic [31:0] overflows;
    load_case("workload");
    reset_both();
    apply_ring_writes();
    start_replay(-1, 0);

    // short starvations lose nothing
    while (u_decoder.frames_seen < 2 && play_on)
      @(negedge clk_core);
    for (int i = 0; i < 3; i++) begin
      u_decoder.stall = 1;
      progress($sformatf("credits: no credit for 40 cycles, %0d outstanding", u_decoder.outstanding));
      wait_core(40);
      u_decoder.stall = 0;
      wait_core(1200 + 7 * i);
    end

    // a long starvation fills the FIFO
    taken_at_stall = u_decoder.words_taken;
    outstanding_at_stall = u_decoder.outstanding;
    u_decoder.checking = 0;
    u_decoder.recorded.delete();
    u_decoder.recording = 1;
    u_decoder.stall = 1;
    progress($sformatf("credits: no credit for 3000 cycles from word %0d with %0d credits outstanding",
                       taken_at_stall, outstanding_at_stall));
    wait_core(3000);
    u_decoder.stall = 0;
    while (play_on || u_te.pending() > 0)
      @(negedge clk_core);
    wait_core(2000);
    u_decoder.recording = 0;

    // words after the stall: the outstanding credits and a full FIFO, then a gap
    recorded = u_decoder.recorded.size();
    kept = outstanding_at_stall + 64;
    gap = u_decoder.expected_count - taken_at_stall - recorded;
    progress($sformatf("credits: %0d words after the stall, %0d of %0d words dropped", recorded, gap, u_decoder.expected_count));
    if (gap <= 0)
      note_error($sformatf("credits: the starvation dropped %0d words, the FIFO never overflowed", gap));
    for (int k = 0; k < recorded; k++) begin
      int index;
      index = taken_at_stall + k + ((k < kept) ? 0 : gap);
      if (index >= u_decoder.expected_count || u_decoder.recorded[k] !== u_decoder.expected[index]) begin
        note_error($sformatf("credits: word %0d after the stall expected word %0d (sof %0b data %h), seen sof %0b data %h",
                             k, index, u_decoder.expected[index][80], u_decoder.expected[index][79:0],
                             u_decoder.recorded[k][80], u_decoder.recorded[k][79:0]));
        break;
      end
    end
    u_ring.read_checked(REG_STS_DM, overflows);
    if (overflows != gap)
      note_error($sformatf("credits: llr_overflows reads %0d, %0d words were dropped", overflows, gap));
    else
      progress($sformatf("credits: llr_overflows reads %0d, as many as were dropped", overflows));
    eq_count = eq_pointer;
    u_decoder.expected_count = u_decoder.received;
  endtask

  // the bench's own frame: two Chu pilots, a header naming profile 3 (256-QAM) and data blocks
  localparam int SYNTH_IDLE = 1100;
  localparam int SYNTH_DATA_BLOCKS = 2;
  localparam int OVERFLOW_DATA_BLOCKS = 300;
  localparam int SYNTH_ROUND_TRIP = 600;
  localparam int SYNTH_SEQUENCE = 12'h35A;
  localparam int SYNTH_PROFILE = 3;
  localparam int KICK_BEAT = 100;
  localparam logic [15:0] LOOP_CLOSED = 16'h0018;
  localparam logic [15:0] LOOP_OPEN = 16'h0058;
  localparam real KICK_ANGLE = 0.04;
  localparam real TWO_PI = 6.283185307179586;
  localparam int QAM256_D = 79;
  localparam int QPSK_D = 724;

  logic [56:0] kick_original = '0;
  real kick_angles [2] = '{KICK_ANGLE, -KICK_ANGLE};

  function automatic logic [13:0] to14(input real value);
    int rounded;
    rounded = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    if (rounded > 8191)
      rounded = 8191;
    if (rounded < -8192)
      rounded = -8192;
    return 14'(rounded);
  endfunction

  function automatic logic [11:0] to12(input real value);
    int rounded;
    rounded = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    return 12'(rounded);
  endfunction

  // Chu symbol n at the tsym scale, and pilot bin k at the fbin scale
  function automatic logic [27:0] chu_symbol(input int n);
    real angle;
    angle = TWO_PI * ((n * n) % 1024) / 1024.0;
    return {to14(1024.0 * $sin(angle)), to14(1024.0 * $cos(angle))};
  endfunction

  function automatic logic [23:0] pilot_bin(input int k);
    real angle;
    angle = TWO_PI * (((128 - (k * k) % 1024) % 1024 + 1024) % 1024) / 1024.0;
    return {to12(256.0 * $sin(angle)), to12(256.0 * $cos(angle))};
  endfunction

  function automatic logic [27:0] point(input int i_value, input int q_value);
    return {14'(q_value), 14'(i_value)};
  endfunction

  // header bits with the CRC of the header and profile section
  function automatic logic [127:0] header_bits(input int index, input int number);
    logic [127:0] h;
    logic [15:0] crc;
    logic f;
    h = '0;
    h[3:0] = 4'(index);
    h[15:4] = 12'(number);
    crc = 16'hFFFF;
    for (int i = 0; i < 112; i++) begin
      f = h[i] ^ crc[15];
      crc = {crc[14:0], 1'b0};
      if (f)
        crc = crc ^ 16'h1021;
    end
    for (int k = 0; k < 16; k++)
      h[112 + k] = crc[15 - k];
    return h;
  endfunction

  // header symbols in beats 192 to 223 of a header block
  task automatic write_header(input logic [127:0] h, input int block = 2);
    logic [55:0] beat;
    int symbol;
    for (int k = 192; k < 224; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        symbol = 2 * k + lane - 384;
        beat[28 * lane +: 28] = point(h[2 * symbol] ? QPSK_D : -QPSK_D, h[2 * symbol + 1] ? QPSK_D : -QPSK_D);
      end
      u_te.set_beat(block * BEATS + k, {1'b0, beat});
    end
  endtask

  task automatic build_synthetic(input int data_blocks);
    logic [55:0] beat;
    int line;
    int symbol;
    int base;
    int blocks;
    blocks = 3 + data_blocks;

    // fbin schedule
    foreach (fbin_lines[i]) fbin_lines[i] = '0;
    line = SYNTH_IDLE;
    for (int b = 0; b < blocks; b++) begin
      for (int k = 0; k < BEATS; k++) begin
        fbin_lines[line] = {1'b1, b == 0 && k == 0, k == 0, 48'h0};
        if (b < 2)
          fbin_lines[line][47:0] = {pilot_bin(2 * k + 1), pilot_bin(2 * k)};
        line++;
      end
    end
    fbin_count = line + 4;
    frame_count = 1;
    frame_line[0] = SYNTH_IDLE;
    frame_block[0] = 0;

    // tsym blocks
    for (int b = 0; b < blocks; b++) begin
      for (int k = 0; k < BEATS; k++) begin
        for (int lane = 0; lane < 2; lane++) begin
          symbol = 2 * k + lane;
          if (b < 2 || k >= 224)
            beat[28 * lane +: 28] = chu_symbol(symbol);
          else if (b == 2)
            beat[28 * lane +: 28] = point(((symbol * 7) % 3 == 0) ? QPSK_D : -QPSK_D,
                                          ((symbol * 5) % 7 < 3) ? QPSK_D : -QPSK_D);
          else if (lane == 0)
            beat[28 * lane +: 28] = point(15 * QAM256_D, QAM256_D);
          else
            beat[28 * lane +: 28] = point(QAM256_D, 15 * QAM256_D);
        end
        u_te.set_beat(b * BEATS + k, {k == 0, beat});
      end
    end
    write_header(header_bits(SYNTH_PROFILE, SYNTH_SEQUENCE));

    // two beats of the second data block lie far outside the grid, on the diagonal
    u_te.set_beat(4 * BEATS + 10, {1'b0, point(8191, 8191), point(8191, 8191)});
    u_te.set_beat(4 * BEATS + 11, {1'b0, point(-8192, -8192), point(-8192, -8192)});

    // the kick beat sits on the corner of both lanes
    base = 3 * BEATS + KICK_BEAT;
    kick_original = {1'b0, point(15 * QAM256_D, 15 * QAM256_D), point(15 * QAM256_D, 15 * QAM256_D)};
    u_te.set_beat(base, kick_original);
    u_te.set_blocks(blocks);
    u_te.round_trip = SYNTH_ROUND_TRIP;
  endtask

  // rotate the kick beat, or put it back with angle 0
  task automatic set_kick(input real angle);
    logic [56:0] beat;
    real i_value;
    real q_value;
    beat = kick_original;
    for (int lane = 0; lane < 2; lane++) begin
      i_value = $itor($signed(kick_original[28 * lane +: 14]));
      q_value = $itor($signed(kick_original[28 * lane + 14 +: 14]));
      beat[28 * lane +: 28] = {to14(i_value * $sin(angle) + q_value * $cos(angle)),
                               to14(i_value * $cos(angle) - q_value * $sin(angle))};
    end
    u_te.set_beat(3 * BEATS + KICK_BEAT, beat);
  endtask

  // one pass of the synthetic frame from reset, recording the words
  localparam logic [15:0] SYNTH_REPORT = {7'(SYNTH_SEQUENCE), 1'b1, 4'd0, 4'(SYNTH_PROFILE)};
  localparam logic [15:0] CFG_WU_RESET = 16'h8002;

  task automatic synthetic_pass(input int delay, input real angle, input logic [15:0] loop_config,
                                output logic [80:0] words [$], output int latency, input int word_count = 448,
                                input logic [15:0] wu_config = CFG_WU_RESET,
                                input logic [15:0] report_expected = SYNTH_REPORT);
    int start;
    int last_symbol;
    logic [15:0] report;
    reset_both();
    u_ring.write_checked(REG_CFG_PL, {16'h0, loop_config});
    if (wu_config != CFG_WU_RESET)
      u_ring.write_checked(REG_CFG_WU, {16'h0, wu_config});
    set_kick(angle);
    eq_checking = 0;
    eq_idle = 0;
    u_te.flush();
    u_te.next_block = 0;
    u_te.enabled = 1;
    u_decoder.checking = 0;
    u_decoder.recorded.delete();
    u_decoder.recording = 1;
    u_prof.checking = 0;
    u_prof.report_cycles.delete();
    @(negedge clk_core iff prof_phase === 1'b1);
    start = cycle + 1 + delay;
    play(0, fbin_count, start);
    while (play_on || u_te.pending() > 0)
      @(negedge clk_core);
    wait_core(400);
    u_decoder.recording = 0;
    words = u_decoder.recorded;

    // the header must give a good report for profile 3
    report = u_prof.last_report;
    last_symbol = u_te.block_start[2] + 223;
    latency = -1;
    if (u_prof.report_cycles.size() != 1)
      note_error($sformatf("loop: %0d reports for the synthetic header, 1 expected", u_prof.report_cycles.size()));
    else if (report !== report_expected)
      note_error($sformatf("loop: report %h for the synthetic header, %h expected", report, report_expected));
    else
      latency = u_prof.report_cycles[0] - 1 - last_symbol;
    if (words.size() != word_count || words.size() == 0 || words[0][80] !== 1'b1)
      note_error($sformatf("loop: %0d words from the 256-QAM data blocks, %0d expected with sof on the first", words.size(), word_count));
    last_header_phase = ((last_symbol - u_prof.first_phase_cycle) % 4 + 4) % 4;
    progress($sformatf("loop: pass with start %0d after prof_phase, kick %0.3f rad, %0d words, report %h, last header symbol in cycle %0d (divider phase %0d), report in cycle %0d",
                       delay + 1, angle, words.size(), report, last_symbol, last_header_phase,
                       (u_prof.report_cycles.size() > 0) ? u_prof.report_cycles[0] : -1));
  endtask

  // sign bits of the sixteen LLRs of a word
  function automatic logic [15:0] hard_bits(input logic [80:0] word);
    logic [15:0] bits;
    for (int j = 0; j < 16; j++)
      bits[j] = word[5 * j + 4];
    return bits;
  endfunction

  // test: a 90-degree phase step in the bench's own frame, recovered by the end of the frame
  task automatic test_slip_recovery();
    logic [80:0] baseline [$];
    logic [80:0] words [$];
    logic [56:0] beat;
    int latency;
    int wrong [3];
    build_synthetic(3);
    u_decoder.initial_credits = 64;
    synthetic_pass(0, 0.0, LOOP_CLOSED, baseline, latency, 672);

    // turn every symbol from beat 50 of the first data block on by 90 degrees
    for (int index = 3 * BEATS + 50; index < 6 * BEATS; index++) begin
      beat = u_te.beats[index];
      for (int lane = 0; lane < 2; lane++)
        beat[28 * lane +: 28] = {beat[28 * lane +: 14], -beat[28 * lane + 14 +: 14]};
      u_te.set_beat(index, beat);
    end
    progress("slip: every symbol from beat 50 of the first data block on turned by 90 degrees");
    synthetic_pass(0, 0.0, LOOP_CLOSED, words, latency, 672);

    // count words whose bit decisions differ, block by block
    foreach (wrong[b]) wrong[b] = 0;
    for (int i = 0; i < words.size() && i < baseline.size(); i++)
      if (hard_bits(words[i]) !== hard_bits(baseline[i]))
        wrong[i / 224]++;
    progress($sformatf("slip: words with wrong bit decisions: %0d in the first data block, %0d in the second, %0d in the last",
                       wrong[0], wrong[1], wrong[2]));
    if (wrong[0] == 0)
      note_error("slip: the phase step changed no decision in the block where it happened");
    if (wrong[2] != 0)
      note_error($sformatf("slip: %0d words of the frame's last data block still have wrong bit decisions", wrong[2]));
  endtask

  // test: header latency in the four divider phases, and the loop latency
  task automatic test_latency();
    bit phase_seen [4];
    logic [80:0] baseline [$];
    logic [80:0] words [$];
    int latency;
    int loop_latency;
    int first_change;
    int next_change;
    loop_latency = 1000;
    build_synthetic(SYNTH_DATA_BLOCKS);
    u_decoder.initial_credits = 64;

    // header latency in each divider phase
    for (int delay = 0; delay < 4; delay++) begin
      synthetic_pass(delay, 0.0, LOOP_CLOSED, words, latency);
      progress($sformatf("header: start %0d after prof_phase, divider phase %0d, latency %0d cycles",
                         delay + 1, last_header_phase, latency));
      if (latency > HEADER_LATENCY_MAX || latency < 1)
        note_error($sformatf("header: latency %0d cycles, at most %0d allowed", latency, HEADER_LATENCY_MAX));
      else if (latency < HEADER_TABLE_MIN || latency > HEADER_TABLE_MAX + 1)
        progress($sformatf("header: note, latency %0d lies outside the %0d to %0d cycles of the header and profile section and the report cycle",
                           latency, HEADER_TABLE_MIN, HEADER_TABLE_MAX));
      if (latency > header_latency_max)
        header_latency_max = latency;
      phase_seen[last_header_phase] = 1;
      if (delay == 0) begin
        baseline = words;
        expect_register(REG_HP_STATUS, {4'd0, 12'(SYNTH_SEQUENCE), 7'd0, 1'b1, 4'd0, 4'(SYNTH_PROFILE)}, "HP_STATUS after the synthetic header");
        expect_register(REG_HEADER_COUNT, 32'h0000_0001, "HEADER_COUNT after one good header");
        expect_register(REG_STS_WU, 32'h0000_0180, "STS_WU, one summary equal to snr_init");
        expect_register(REG_FRAME_SNR, 32'h0000_0080, "FRAME_SNR, snr_init and a history minimum of 0");
        expect_register(REG_CFG_PL, {16'h0, LOOP_CLOSED}, "CFG_PL as written");
      end
    end
    for (int p = 0; p < 4; p++)
      if (!phase_seen[p])
        note_error($sformatf("header: divider phase %0d never met the last header symbol", p));
    if (errors == 0)
      $display("FIGURE header_latency_cycles %0d", header_latency_max);

    // loop latency: the first word after the kick that differs from the baseline
    foreach (kick_angles[t]) begin
      synthetic_pass(0, kick_angles[t], LOOP_CLOSED, words, latency);
      first_change = -1;
      next_change = -1;
      for (int i = 0; i < words.size() && i < baseline.size(); i++) begin
        if (words[i] !== baseline[i]) begin
          if (first_change < 0)
            first_change = i;
          if (i > KICK_BEAT && next_change < 0)
            next_change = i;
        end
      end
      progress($sformatf("loop: kick of %0.3f rad on beat %0d, first changed word %0d, first changed word after the kick %0d",
                         kick_angles[t], KICK_BEAT, first_change, next_change));
      if (first_change >= 0 && first_change < KICK_BEAT)
        note_error($sformatf("loop: word %0d changed before the kicked beat %0d", first_change, KICK_BEAT));
      if (next_change < 0)
        note_error("loop: no word after the kick changed");
      else if (next_change - KICK_BEAT < loop_latency)
        loop_latency = next_change - KICK_BEAT;
    end

    // with the loop open the kick changes its own beat and nothing after it
    synthetic_pass(0, 0.0, LOOP_OPEN, baseline, latency);
    synthetic_pass(0, KICK_ANGLE, LOOP_OPEN, words, latency);
    next_change = -1;
    for (int i = KICK_BEAT + 1; i < words.size() && i < baseline.size(); i++)
      if (words[i] !== baseline[i] && next_change < 0)
        next_change = i;
    if (words[KICK_BEAT] === baseline[KICK_BEAT] || next_change >= 0)
      note_error($sformatf("loop: open loop, kicked word %s, first later change at word %0d, only the kicked word may change",
                           (words[KICK_BEAT] === baseline[KICK_BEAT]) ? string'("unchanged") : string'("changed"), next_change));
    else
      progress("loop: open loop, the kick changed its own word and no later one");

    set_kick(0.0);
    if (loop_latency > LOOP_LATENCY_MAX)
      note_error($sformatf("loop: latency %0d cycles, at most %0d allowed", loop_latency, LOOP_LATENCY_MAX));
    else if (errors == 0)
      $display("FIGURE loop_latency_cycles %0d", loop_latency);
  endtask

  // test: the descriptor FIFO's faults and the overflow count's saturation
  task automatic test_faults();
    logic [31:0] data;
    build_synthetic(SYNTH_DATA_BLOCKS);
    u_decoder.initial_credits = 64;
    reset_both();
    eq_checking = 0;
    u_te.flush();
    u_te.enabled = 0;

    // a block that finds no descriptor is dropped whole
    wait_core(ROUND_TRIP_MAX + 64);
    expect_register(REG_STS_PL, 32'h0, "STS_PL once the window after reset has closed");
    u_decoder.forbid = 1;
    @(negedge clk_core);
    u_te.return_block(3, cycle + 4);
    progress("faults: a data block returned through tsym with no descriptor");
    wait_core(BEATS + 64);
    expect_register(REG_STS_PL, 32'h20, "STS_PL after a block without descriptor");

    // fifteen blocks with no block returned, the later pilots with smoothing shifts 3 and 1
    u_ring.write_checked(REG_CFG_WU, 32'h8003);
    @(negedge clk_core iff prof_phase === 1'b1);
    play(0, fbin_count, cycle + 1);
    while (play_on)
      @(negedge clk_core);
    @(negedge clk_core iff prof_phase === 1'b1);
    play(SYNTH_IDLE, fbin_count, cycle + 1);
    while (play_on)
      @(negedge clk_core);
    u_ring.write_checked(REG_CFG_WU, 32'h8001);
    @(negedge clk_core iff prof_phase === 1'b1);
    play(SYNTH_IDLE, fbin_count, cycle + 1);
    while (play_on)
      @(negedge clk_core);
    wait_core(64);
    progress("faults: fifteen blocks left through eqbin, none returned");
    u_ring.read_checked(REG_STS_WU, data);
    if (data[15:8] !== 8'd3)
      note_error($sformatf("faults: STS_WU reads %h, 3 frame summaries expected", data));
    u_ring.read_checked(REG_STS_PL, data);
    if (data[5:0] !== 6'h38)
      note_error($sformatf("faults: STS_PL reads %h, 8 descriptors and the full and empty flags expected", data));
    else
      progress($sformatf("faults: STS_PL reads %h, 8 descriptors kept and the rest dropped", data));
    u_decoder.forbid = 0;

    // without credits the overflow count stops at 65535, at an SNR scale of 0x84
    build_synthetic(OVERFLOW_DATA_BLOCKS);
    u_decoder.initial_credits = 0;
    reset_both();
    u_ring.write_checked(REG_CFG_WU, 32'h8402);
    u_te.flush();
    u_te.next_block = 0;
    u_te.enabled = 1;
    u_decoder.checking = 0;
    u_decoder.recording = 0;
    @(negedge clk_core iff prof_phase === 1'b1);
    play(0, fbin_count, cycle + 1);
    progress($sformatf("faults: %0d data blocks of 256-QAM without a credit", OVERFLOW_DATA_BLOCKS));
    while (play_on || u_te.pending() > 0)
      @(negedge clk_core);
    wait_core(64);
    expect_register(REG_STS_DM, 32'h0000FFFF, "STS_DM, llr_overflows saturated");
    if (u_decoder.words_taken != 0)
      note_error($sformatf("faults: %0d words left without a credit", u_decoder.words_taken));
    u_decoder.initial_credits = 64;
  endtask

  // test: the profile at reset, the gain clip, the far-end choice at a threshold and a lost header descriptor
  localparam int CLIP_FIRST_BEAT = 12;
  localparam int CLIP_LEVELS = 5;
  localparam int CLIP_STEP = 50;
  localparam int CLIP_START = 2250;

  task automatic test_profile();
    logic [80:0] good_words [$];
    logic [80:0] words [$];
    logic [127:0] h;
    logic [55:0] beat;
    logic [19:0] group;
    logic [19:0] clip_group [2];
    int latency;
    int value;
    int different;
    int moderate;
    int index;
    bit same;

    // far-end choice held by a history minimum exactly at the threshold
    reset_both();
    far_end_at_threshold();

    // a bad first header leaves the reset profile, which must equal PROFILE[0] at reset
    build_synthetic(SYNTH_DATA_BLOCKS);
    u_decoder.initial_credits = 64;
    write_header(header_bits(0, SYNTH_SEQUENCE));
    synthetic_pass(0, 0.0, LOOP_CLOSED, good_words, latency, 112, 16'h0002, {7'(SYNTH_SEQUENCE), 1'b1, 4'd0, 4'd0});
    h = header_bits(0, SYNTH_SEQUENCE);
    h[127] = ~h[127];
    write_header(h);
    synthetic_pass(0, 0.0, LOOP_CLOSED, words, latency, 112, 16'h0002, {7'(SYNTH_SEQUENCE), 1'b0, 4'd0, 4'd0});
    different = 0;
    moderate = 0;
    for (int i = 0; i < good_words.size(); i++) begin
      if (i >= words.size() || words[i] !== good_words[i])
        different++;
      for (int j = 0; j < 16; j++) begin
        value = $signed(good_words[i][5 * j +: 5]);
        if (value != 0 && value > -15 && value < 15)
          moderate++;
      end
    end
    if (moderate == 0)
      note_error("profile: every QPSK LLR is 0 or saturated, the reset profile cannot show");
    if (different != 0)
      note_error($sformatf("profile: %0d of %0d words differ between a bad first header and a header naming PROFILE[0]",
                           different, good_words.size()));
    else
      progress($sformatf("profile: a bad first header gives the %0d words of PROFILE[0], %0d LLRs between 1 and 14 in size",
                         good_words.size(), moderate));

    // symbols on the diagonal of both lanes, just inside and beyond the 12-bit clip of dm_sym
    write_header(header_bits(SYNTH_PROFILE, SYNTH_SEQUENCE));
    for (int level = 0; level < CLIP_LEVELS; level++) begin
      value = CLIP_START + CLIP_STEP * level;
      beat = {point(-value, -value), point(-value, -value)};
      u_te.set_beat(4 * BEATS + CLIP_FIRST_BEAT + 2 * level, {1'b0, beat});
      beat = {point(value, value), point(value, value)};
      u_te.set_beat(4 * BEATS + CLIP_FIRST_BEAT + 2 * level + 1, {1'b0, beat});
    end
    synthetic_pass(0, 0.0, LOOP_OPEN, words, latency, 448, 16'h4002);
    if (words.size() == 448) begin
      clip_group[0] = words[224 + 11][19:0];
      clip_group[1] = words[224 + 10][19:0];
      for (int b = 10; b < CLIP_FIRST_BEAT + 2 * CLIP_LEVELS; b++) begin
        index = 224 + b;
        same = 1;
        for (int g = 1; g < 4; g++)
          if (words[index][20 * g +: 20] !== words[index][19:0])
            same = 0;
        group = words[index][19:0];
        if (!same)
          note_error($sformatf("profile: beat %0d of the second data block, equal on all four axes, gives LLR groups %h",
                               b, words[index][79:0]));
        else if (b >= CLIP_FIRST_BEAT && group === clip_group[(b - CLIP_FIRST_BEAT) % 2 == 0 ? 0 : 1])
          note_error($sformatf("profile: beat %0d of the second data block, inside the clip, gives the LLRs %h of a clipped symbol",
                               b, group));
      end
      progress($sformatf("profile: clipped symbols give LLR groups %h and %h on every axis, symbols %0d to %0d inside the clip give others",
                         clip_group[0], clip_group[1], CLIP_START, CLIP_START + CLIP_STEP * (CLIP_LEVELS - 1)));
    end

    // data blocks behind a lost header descriptor keep the profile in effect
    descriptor_loss_pass(profile_reset(1), good_words);
    descriptor_loss_pass(profile_reset(3), words);
    different = 0;
    moderate = 0;
    for (int i = 0; i < good_words.size(); i++) begin
      if (i >= words.size() || words[i] !== good_words[i])
        different++;
      for (int j = 0; j < 16; j++) begin
        value = $signed(good_words[i][5 * j +: 5]);
        if (i >= 112 && value != 0 && value > -15 && value < 15)
          moderate++;
      end
    end
    if (good_words.size() != 336 || words.size() != 336)
      note_error($sformatf("profile: %0d and %0d words after the descriptor loss, 336 of 16-QAM expected",
                           good_words.size(), words.size()));
    else if (moderate == 0)
      note_error("profile: every LLR after the descriptor loss is 0 or saturated");
    else if (different != 0)
      note_error($sformatf("profile: %0d words change with the profile word of a header whose frame has no data block",
                           different));
    else
      progress($sformatf("profile: the data behind the lost descriptors kept 16-QAM, %0d LLRs between 1 and 14 in size",
                         moderate));
  endtask

  // Bring the choice up to profile p with a threshold of 0 and no hysteresis, then restore the
  // hysteresis. The history minimum is 0 after the reset, exactly at the threshold, so p must stay.
  task automatic far_end_at_threshold();
    logic [31:0] data;
    logic [31:0] value;
    int held;
    held = 0;
    for (int p = 1; p < 16; p++) begin
      value = threshold_reset(p / 4) & ~(32'hFF << (8 * (p % 4)));
      u_ring.write_checked(REG_HP_CONFIG, 32'h0);
      u_ring.write_checked(REG_THRESHOLD + p / 4, value);
      u_ring.write_checked(REG_HP_CONFIG, 32'h8);
      u_ring.read_checked(REG_HP_STATUS, data);
      if (data[7:4] !== 4'(p))
        note_error($sformatf("profile: far-end choice %0d with threshold %0d at 0 and a minimum of 0, %0d expected",
                             data[7:4], p, p));
      else
        held++;
      u_ring.write_checked(REG_THRESHOLD + p / 4, threshold_reset(p / 4));
      u_ring.read_checked(REG_HP_STATUS, data);
      if (data[7:4] !== 4'd0)
        note_error($sformatf("profile: far-end choice %0d after threshold %0d went back to its reset value, 0 expected",
                             data[7:4], p));
    end
    progress($sformatf("profile: the far-end choice stayed at each of profiles 1 to 15 (%0d of 15) with the minimum at its threshold",
                       held));
  endtask

  // Fill the descriptor FIFO so that the third frame loses its pilot B and header descriptors. Its
  // data blocks then follow a pilot A at tsym and must keep the first frame's profile. Change only
  // PROFILE[2] between passes, because other header bits alone move the loop by a few LSB.
  localparam int QAM16_D = 324;
  localparam int LOSS_BLOCKS = 12;
  localparam int LOSS_RETURNS = 10;
  localparam int LOSS_LEAD = 100;

  task automatic descriptor_loss_pass(input logic [31:0] second_word, output logic [80:0] words [$]);
    int start;
    int line;
    int kinds [LOSS_RETURNS];
    logic [55:0] beat;
    logic [31:0] data;
    int first_return;

    // fbin: frames of 4, 3 and 5 blocks with zero bins
    foreach (fbin_lines[i]) fbin_lines[i] = '0;
    line = SYNTH_IDLE;
    for (int b = 0; b < LOSS_BLOCKS; b++) begin
      for (int k = 0; k < BEATS; k++) begin
        fbin_lines[line] = {1'b1, (b == 0 || b == 4 || b == 7) && k == 0, k == 0, 48'h0};
        line++;
      end
    end
    fbin_count = line + 4;

    // tsym: the blocks of the descriptors kept, pilot A, pilot B, header, data, pilot A, pilot B,
    // header, pilot A, data, data
    kinds = '{0, 1, 2, 3, 0, 1, 2, 0, 3, 3};
    for (int b = 0; b < LOSS_RETURNS; b++) begin
      for (int k = 0; k < BEATS; k++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (kinds[b] < 2 || k >= 224)
            beat[28 * lane +: 28] = chu_symbol(2 * k + lane);
          else if (kinds[b] == 2)
            beat[28 * lane +: 28] = point((((2 * k + lane) * 7) % 3 == 0) ? QPSK_D : -QPSK_D,
                                          (((2 * k + lane) * 5) % 7 < 3) ? QPSK_D : -QPSK_D);
          else if (b == 3)
            beat[28 * lane +: 28] = point(3 * QAM16_D, (k % 2 == 0) ? QAM16_D : -QAM16_D);
          else
            beat[28 * lane +: 28] = point(9 * QAM16_D, QAM16_D);
        end
        u_te.set_beat(b * BEATS + k, {k == 0, beat});
      end
    end

    // headers: profile 1 in the first frame, profile 2 in the second
    write_header(header_bits(1, SYNTH_SEQUENCE), 2);
    write_header(header_bits(2, SYNTH_SEQUENCE + 1), 6);

    // run from reset with every block returned by the bench
    reset_both();
    u_ring.write_checked(REG_CFG_WU, 32'h0002);
    u_ring.write_checked(REG_PROFILE + 2, second_word);
    eq_checking = 0;
    eq_idle = 0;
    u_te.flush();
    u_te.enabled = 0;
    u_decoder.checking = 0;
    u_decoder.recorded.delete();
    u_decoder.recording = 1;
    u_prof.checking = 0;
    @(negedge clk_core iff prof_phase === 1'b1);
    start = cycle + 1;
    play(0, fbin_count, start);

    // free one entry before each data descriptor of the third frame
    first_return = start + SYNTH_IDLE + 9 * BEATS + LOSS_LEAD;
    for (int b = 0; b < LOSS_RETURNS; b++)
      u_te.return_block(b, first_return + b * BEATS);
    while (play_on || u_te.pending() > 0)
      @(negedge clk_core);
    wait_core(400);
    u_decoder.recording = 0;
    words = u_decoder.recorded;
    u_ring.read_checked(REG_STS_PL, data);
    if (data[5:0] !== 6'h10)
      note_error($sformatf("profile: STS_PL reads %h after the descriptor loss, an empty FIFO and a lost descriptor expected",
                           data));
    progress($sformatf("profile: descriptor loss with PROFILE[2] at %h, %0d words, STS_PL %h",
                       second_word, words.size(), data));
  endtask

  // test: ring register access, forwarding and errors
  int hops [5] = '{1, 2, 17, 62, 63};

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] value;
    int status;
    logic [7:0] packet [$];
    logic [7:0] answer [$];
    bit got;

    reset_both();
    wait_ring(8);

    // reset values
    expect_register(REG_STS_PL, 32'h0000_0040, "STS_PL inside the window after reset");
    expect_register(REG_ID, ID_VALUE, "ID");
    for (int p = 0; p < 16; p++)
      expect_register(REG_PROFILE + p, profile_reset(p), $sformatf("PROFILE[%0d] reset", p));
    for (int i = 0; i < 4; i++)
      expect_register(REG_THRESHOLD + i, threshold_reset(i), $sformatf("THRESHOLD[%0d] reset", i));
    expect_register(REG_HP_CONFIG, 32'h8, "HP_CONFIG reset");
    expect_register(REG_CFG_WU, 32'h8002, "CFG_WU reset");
    expect_register(REG_CFG_PL, 32'h0009, "CFG_PL reset");
    expect_register(REG_CFG_DM, 32'h0000, "CFG_DM reset");
    expect_register(REG_STS_DM, 0, "STS_DM reset");
    expect_register(REG_HP_STATUS, 0, "HP_STATUS reset");
    expect_register(REG_HEADER_COUNT, 0, "HEADER_COUNT reset");

    // write and read back
    for (int p = 0; p < 16; p++)
      u_ring.write_checked(REG_PROFILE + p, 32'h1357_0000 ^ (32'h0101_0101 * p) ^ (p << 29));
    for (int p = 0; p < 16; p++)
      expect_register(REG_PROFILE + p, 32'h1357_0000 ^ (32'h0101_0101 * p) ^ (p << 29), $sformatf("PROFILE[%0d] written", p));
    for (int i = 0; i < 4; i++)
      u_ring.write_checked(REG_THRESHOLD + i, 32'h0F1E2D3C + i);
    for (int i = 0; i < 4; i++)
      expect_register(REG_THRESHOLD + i, 32'h0F1E2D3C + i, $sformatf("THRESHOLD[%0d] written", i));
    u_ring.write_checked(REG_HP_CONFIG, 32'hFFFF_FF5A);
    expect_register(REG_HP_CONFIG, 32'h5A, "HP_CONFIG, unlisted bits read 0");
    u_ring.write_checked(REG_CFG_WU, 32'hFFFF_8103);
    expect_register(REG_CFG_WU, 32'h8103, "CFG_WU, unlisted bits read 0");
    u_ring.write_checked(REG_CFG_DM, 32'hFFFF_A55A);
    expect_register(REG_CFG_DM, 32'hA55A, "CFG_DM, unlisted bits read 0");
    u_ring.write_checked(REG_CFG_PL, 32'hFFFF_1234);
    u_ring.read_checked(REG_CFG_PL, data);
    if (data[31:16] != 0)
      note_error($sformatf("ring: CFG_PL reads %h, bits 31:16 must read 0", data));
    if (data[15:0] != 16'h1234)
      progress($sformatf("ring: note, CFG_PL reads %h after a write of 1234", data));

    // read-only and unmapped addresses
    u_ring.write_register(REG_ID, 32'h0, status);
    if (status != (ST_DONE | ST_ADDRESS))
      note_error($sformatf("ring: write to ID ended with status %0d, DONE and ADDRESS expected", status));
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    u_ring.read_register(REG_UNMAPPED, data, status);
    if (status != (ST_DONE | ST_ADDRESS) || data != 0)
      note_error($sformatf("ring: read of unmapped %h gave status %0d data %h, DONE and ADDRESS with 0 expected", REG_UNMAPPED, status, data));
    else
      progress("ring: unmapped read answered DONE and ADDRESS with 0");
    u_ring.write_register(REG_UNMAPPED, 32'h5555, status);
    if (status != (ST_DONE | ST_ADDRESS))
      note_error($sformatf("ring: write to unmapped %h ended with status %0d", REG_UNMAPPED, status));

    // packets for other nodes pass with hop minus 1
    foreach (hops[i]) begin
      packet = '{8'h80 | hops[i], 8'h00, 8'h12, 8'hA5, 8'h5A, 8'hC3, 8'h3C, 8'h50};
      u_ring.exchange(packet, answer, got);
      check_forwarded(packet, answer, got, (hops[i] == 63) ? hops[i] : hops[i] - 1, $sformatf("write with hop %0d", hops[i]));
    end
    expect_register(REG_PROFILE + 2, 32'h1357_0000 ^ (32'h0101_0101 * 2) ^ (2 << 29), "PROFILE[2] untouched by packets for other nodes");
    packet = '{8'h40, 8'h00, 8'h13, 8'h11, 8'h22, 8'h33, 8'h44, 8'h30};
    u_ring.exchange(packet, answer, got);
    check_forwarded(packet, answer, got, 0, "broadcast read");

    // broadcast write is performed and passed on
    packet = '{8'hC5, 8'h00, 8'h15, 8'h24, 8'h68, 8'hAC, 8'hE0, 8'hA0};
    u_ring.exchange(packet, answer, got);
    if (!got || answer.size() != 8 || answer[0] != 8'hC5 || answer[7] != 8'hA1)
      note_error($sformatf("ring: broadcast write came back as %s, C5 ... A1 expected", u_ring.show(answer)));
    expect_register(REG_PROFILE + 5, 32'h2468ACE0, "PROFILE[5] after a broadcast write");

    // longer and shorter bursts
    packet = '{8'h80, 8'h00, 8'h16, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h00, 8'h91, 8'h92, 8'h93};
    u_ring.exchange(packet, answer, got);
    if (!got || answer.size() != 11 || answer[0] != 8'hBF || answer[7] != 8'h01 ||
        answer[8] != 8'h91 || answer[9] != 8'h92 || answer[10] != 8'h93)
      note_error($sformatf("ring: 11-byte burst came back as %s", u_ring.show(answer)));
    else
      progress("ring: 11-byte burst answered in its first 8 bytes, the rest passed unchanged");
    expect_register(REG_PROFILE + 6, 32'h0A0B0C0D, "PROFILE[6] after a long burst");
    packet = '{8'h80, 8'h00, 8'h17, 8'h77, 8'h77};
    u_ring.exchange(packet, answer, got);
    if (!got || answer.size() != 5)
      note_error($sformatf("ring: 5-byte burst came back as %s, 5 bytes expected", u_ring.show(answer)));
    expect_register(REG_PROFILE + 7, 32'h1357_0000 ^ (32'h0101_0101 * 7) ^ (7 << 29), "PROFILE[7] untouched by a short burst");

    // two packets one idle cycle apart
    u_ring.space_packets();
    u_ring.flush();
    packet = '{8'h80, 8'h00, 8'h18, 8'h11, 8'h11, 8'h00, 8'h08, 8'h00};
    u_ring.send_burst(packet);
    packet = '{8'h80, 8'h00, 8'h19, 8'h22, 8'h22, 8'h00, 8'h09, 8'h00};
    u_ring.send_burst(packet);
    u_ring.receive_burst(24, answer, status, got);
    if (!got || answer.size() != 8 || answer[7] != ST_DONE)
      note_error($sformatf("ring: first of two close packets came back as %s, DONE expected", u_ring.show(answer)));
    u_ring.receive_burst(24, answer, status, got);
    if (!got || answer.size() != 8 || (answer[7] != ST_DONE && answer[7] != ST_BUSY)) begin
      note_error($sformatf("ring: second of two close packets came back as %s, DONE or BUSY expected", u_ring.show(answer)));
    end else begin
      value = (answer[7] == ST_DONE) ? 32'h22220009 : 32'h1357_0000 ^ (32'h0101_0101 * 9) ^ (9 << 29);
      progress($sformatf("ring: second of two close packets answered %s", (answer[7] == ST_DONE) ? "DONE" : "BUSY"));
      expect_register(REG_PROFILE + 9, value, "PROFILE[9] after the second close packet");
    end

    // with clk_core stopped the answer comes too late
    @(negedge clk_core);
    core_clock_stopped = 1;
    progress("ring: clk_core stopped");
    u_ring.write_register(REG_PROFILE + 10, 32'h3333000A, status);
    if (status != ST_BUSY)
      note_error($sformatf("ring: write with clk_core stopped ended with status %0d, BUSY expected", status));
    u_ring.read_register(REG_ID, data, status);
    if (status != ST_BUSY)
      note_error($sformatf("ring: read with clk_core stopped ended with status %0d, BUSY expected", status));
    else
      progress("ring: write and read with clk_core stopped answered BUSY");
    core_clock_stopped = 0;
    wait_ring(12);
    u_ring.read_checked(REG_PROFILE + 10, data);
    if (data !== 32'h3333000A && data !== 32'h1357_0000 ^ (32'h0101_0101 * 10) ^ (10 << 29))
      note_error($sformatf("ring: PROFILE[10] reads %h after the late write, the old value or 3333000A expected", data));
    else
      progress($sformatf("ring: PROFILE[10] reads %h after the late write", data));
    u_ring.write_checked(REG_PROFILE + 10, 32'h4444000A);
    expect_register(REG_PROFILE + 10, 32'h4444000A, "PROFILE[10] after clk_core restarted");

    // accesses while the core is in reset
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    progress("ring: rst_core_n held low");
    wait_ring(6);
    packet = '{8'h00, 8'h00, 8'h11, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00};
    u_ring.exchange(packet, answer, got);
    if (!got || answer.size() != 8 || answer[7] != ST_RESET || {answer[3], answer[4], answer[5], answer[6]} != 32'h11223344)
      note_error($sformatf("ring: read in core reset came back as %s, status 02 with the data as sent expected", u_ring.show(answer)));
    else
      progress("ring: read in core reset answered RESET with the data as sent");
    u_ring.write_register(REG_PROFILE + 1, 32'hDEAD0001, status);
    if (status != ST_RESET)
      note_error($sformatf("ring: write in core reset ended with status %0d, RESET expected", status));
    packet = '{8'hC0, 8'h00, 8'h12, 8'hDE, 8'hAD, 8'h00, 8'h02, 8'h50};
    u_ring.exchange(packet, answer, got);
    if (!got || answer.size() != 8 || answer[0] != 8'hC0 || answer[7] != 8'h52)
      note_error($sformatf("ring: broadcast write in core reset came back as %s, C0 ... 52 expected", u_ring.show(answer)));

    // a packet in the first ring cycle after the core reset ends
    u_ring.flush();
    packet = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    fork
      u_ring.send_burst(packet);
      begin
        @(negedge clk_ring);
        rst_core_n <= 1'b1;
      end
    join
    u_ring.receive_burst(24, answer, status, got);
    if (!got || answer.size() != 8)
      note_error("ring: no answer to the read in the first ring cycle after the core reset");
    else if (answer[7] == ST_RESET)
      progress("ring: read in the first ring cycle after the core reset answered RESET");
    else if (answer[7] == ST_DONE && {answer[3], answer[4], answer[5], answer[6]} == ID_VALUE)
      progress("ring: read in the first ring cycle after the core reset answered DONE with the ID");
    else
      note_error($sformatf("ring: read in the first ring cycle after the core reset came back as %s", u_ring.show(answer)));
    expect_register(REG_PROFILE + 1, profile_reset(1), "PROFILE[1] after the core reset");
    expect_register(REG_PROFILE + 2, profile_reset(2), "PROFILE[2] after the core reset");

    // core reset in every core cycle of a write, then both resets
    reset_during_write(0, 1, 160);
    reset_during_write(1, 4, 160);
    u_ring.write_checked(REG_THRESHOLD + 3, 32'h600DF00D);
    expect_register(REG_THRESHOLD + 3, 32'h600DF00D, "THRESHOLD[3] after the sweeps");
  endtask

  task automatic check_forwarded(input logic [7:0] sent [$], input logic [7:0] back [$], input bit got,
                                 input int hop, input string what);
    logic [7:0] expected [$];
    expected = sent;
    expected[0] = {sent[0][7:6], 6'(hop)};
    if (sent[0][6])
      expected[0] = sent[0];
    if (!got || back.size() != expected.size() || !u_ring.same_bytes(back, expected, 0, expected.size() - 1))
      note_error($sformatf("ring: %s sent %s came back %s, %s expected", what, u_ring.show(sent),
                           u_ring.show(back), u_ring.show(expected)));
    else
      progress($sformatf("ring: %s passed on as %s", what, u_ring.show(back)));
  endtask

  // core reset (or both) starting in each core cycle of a register write
  task automatic reset_during_write(input bit with_ring, input int step, input int span);
    real ring_ns;
    real sent_ns;
    real request_ns;
    real fall_ns;
    real rise_ns;
    int status;
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0] packet [$];
    logic [7:0] answer [$];
    bit got;
    int done_count;
    int reset_count;
    int lost_count;
    int back_cycle;
    int read_status;
    ring_ns = ring_period_ns;
    done_count = 0;
    reset_count = 0;
    lost_count = 0;
    progress($sformatf("ring: %s in every %0d core cycles of a write to THRESHOLD[3]",
                       with_ring ? string'("both resets") : string'("core reset"), step));
    for (int offset = 0; offset < span; offset += step) begin
      value = 32'hA5000000 | offset | (with_ring << 16);
      packet = '{8'h80, 8'h00, REG_THRESHOLD[7:0] + 8'd3, value[31:24], value[23:16], value[15:8], value[7:0], 8'h00};
      u_ring.space_packets();
      u_ring.flush();
      got = 0;
      fork
        begin
          u_ring.send_burst(packet);
        end
        begin
          @(posedge ring_in_valid);
          sent_ns = $realtime;
          repeat (offset) @(negedge clk_core);
          @(negedge clk_core);
          rst_core_n <= 1'b0;
          if (with_ring)
            rst_ring_n <= 1'b0;
          fall_ns = $realtime;
          wait_core(CORE_RESET_MIN);
          rst_core_n <= 1'b1;
          if (with_ring)
            rst_ring_n <= 1'b1;
          rise_ns = $realtime;
        end
      join
      u_ring.receive_burst(24, answer, back_cycle, got);
      status = (got && answer.size() == 8) ? answer[7] : -1;
      request_ns = sent_ns + 7.5 * ring_ns;
      wait_ring(8);
      u_ring.read_register(REG_THRESHOLD + 3, data, read_status);
      if (read_status != ST_DONE) begin
        note_error($sformatf("ring: offset %0d, read after the reset ended with status %0d", offset, read_status));
        continue;
      end
      judge_reset_write(with_ring, offset, status, data, value, request_ns, fall_ns, rise_ns, ring_ns);
      if (status == ST_DONE)
        done_count++;
      else if (status == ST_RESET)
        reset_count++;
      else
        lost_count++;
    end
    progress($sformatf("ring: %0d writes answered DONE, %0d RESET, %0d lost with the ring reset", done_count, reset_count, lost_count));
  endtask

  // outcome of a write that a reset met
  task automatic judge_reset_write(input bit with_ring, input int offset, input int status, input logic [31:0] data,
                                  input logic [31:0] value, input real request_ns, input real fall_ns,
                                  input real rise_ns, input real ring_ns);
    real after_rise;
    real before_fall;
    string where;
    after_rise = (request_ns - rise_ns) / ring_ns;
    before_fall = (fall_ns - request_ns) / ring_ns;
    where = $sformatf("offset %0d (request %0.1f ring cycles after the reset ended, %0.1f before it began), status %0d, register %h",
                      offset, after_rise, before_fall, status, data);
    if (with_ring) begin
      if (data !== 32'hFFFFFFFF)
        note_error($sformatf("ring: both resets, %s, the reset value FFFFFFFF expected", where));
      if (status != -1 && status != ST_DONE && status != ST_RESET && status != (ST_DONE | ST_RESET))
        note_error($sformatf("ring: both resets, %s, a lost packet, DONE or RESET expected", where));
      return;
    end
    if (status != ST_DONE && status != ST_RESET)
      note_error($sformatf("ring: core reset, %s, DONE or RESET expected", where));
    else if (after_rise >= 4.0 && (status != ST_DONE || data !== value))
      note_error($sformatf("ring: core reset, %s, the write must be performed with DONE", where));
    else if (before_fall >= 4.0 && (status != ST_DONE || data !== 32'hFFFFFFFF))
      note_error($sformatf("ring: core reset, %s, DONE and a register cleared by the reset expected", where));
    else if (data === value && (status != ST_DONE || after_rise <= 0.0))
      note_error($sformatf("ring: core reset, %s, a write performed after the reset without a request after it", where));
    else if (data === 32'hFFFFFFFF && status == ST_DONE && after_rise > 0.0)
      note_error($sformatf("ring: core reset, %s, DONE for a write that was not performed", where));
    else if (data !== value && data !== 32'hFFFFFFFF)
      note_error($sformatf("ring: core reset, %s, a write with other data", where));
  endtask

  // ring reset starting in each ring cycle of a write, with a packet in the first cycle after it
  task automatic ring_reset_during_write(input int first, input int last);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0] packet [$];
    logic [7:0] bogus [$];
    int release_cycle;
    previous = 32'hFFFFFFFF;
    progress($sformatf("ring: ring reset in ring cycles %0d to %0d of a write to THRESHOLD[3]", first, last));
    for (int offset = first; offset <= last; offset++) begin
      value = 32'h5A000000 | offset;
      packet = '{8'h80, 8'h00, REG_THRESHOLD[7:0] + 8'd3, value[31:24], value[23:16], value[15:8], value[7:0], 8'h00};
      while (packet.size() > offset)
        void'(packet.pop_back());
      bogus = '{8'h80, 8'h00, REG_THRESHOLD[7:0] + 8'd2, 8'hBA, 8'hD0, 8'h00, 8'(offset), 8'h00};
      u_ring.space_packets();
      u_ring.flush();

      // send the bytes before the reset, reset, then send a packet from the first cycle after it
      u_ring.send_burst(packet);
      if (offset > 8)
        wait_ring(offset - 8);
      rst_ring_n <= 1'b0;
      wait_ring(RING_RESET_MIN - 1);
      release_cycle = u_ring.cycle + 1;
      fork
        u_ring.send_burst(bogus);
        begin
          @(negedge clk_ring);
          rst_ring_n <= 1'b1;
        end
      join
      wait_ring(20);
      if (u_ring.last_out_cycle >= release_cycle)
        note_error($sformatf("ring: offset %0d, a byte left the node in ring cycle %0d for a packet that started in the first cycle after the ring reset (cycle %0d)",
                             offset, u_ring.last_out_cycle, release_cycle));

      // the write happened once or not at all, never with other data
      u_ring.flush();
      u_ring.read_checked(REG_THRESHOLD + 3, data);
      if (data !== previous && !(data === value && offset >= 7))
        note_error($sformatf("ring: offset %0d, THRESHOLD[3] reads %h after the ring reset, %h%s expected",
                             offset, data, previous, (offset >= 7) ? $sformatf(" or %h", value) : string'("")));
      expect_register(REG_THRESHOLD + 2, 32'hFFFFFFFF, "THRESHOLD[2], untouched by the packet after the ring reset");

      // a normal write afterwards is not overtaken by a late one
      previous = 32'hC3000000 | offset;
      u_ring.write_checked(REG_THRESHOLD + 3, previous);
      wait_ring(30);
      expect_register(REG_THRESHOLD + 3, previous, "THRESHOLD[3] after a normal write");
    end
  endtask

  // test: ring reset alone, without and with core traffic
  task automatic test_ring_reset();
    int offset;
    reset_both();
    wait_ring(8);
    ring_reset_during_write(1, 16);

    // ring resets during reads in mid-traffic
    load_case("short");
    reset_both();
    apply_ring_writes();
    start_replay(-1, 0);
    offset = 1;
    while (play_on) begin
      ring_reset_during_read(offset);
      offset = (offset % 16) + 1;
    end
    finish_replay();
  endtask

  task automatic ring_reset_during_read(input int offset);
    logic [7:0] packet [$];
    logic [31:0] data;
    packet = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    while (packet.size() > offset)
      void'(packet.pop_back());
    u_ring.space_packets();
    u_ring.send_burst(packet);
    if (offset > 8)
      wait_ring(offset - 8);
    rst_ring_n <= 1'b0;
    wait_ring(RING_RESET_MIN);
    rst_ring_n <= 1'b1;
    wait_ring(6);
    u_ring.flush();
    u_ring.read_checked(REG_ID, data);
    if (data !== ID_VALUE)
      note_error($sformatf("ring: ID reads %h after a ring reset in mid-traffic", data));
    else
      progress($sformatf("ring: ring reset in ring cycle %0d of a read in mid-traffic, ID reads back", offset));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    idle_inputs();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    $display("[0] bench: test %s, core period %0.6f ns, ring period %0.3f ns",
             test_name, core_period_ns, ring_period_ns);
    case (test_name)
      "workload", "workload_p1", "badcrc", "cfo", "cfo_p1", "multipath":
        test_case(test_name);
      "slip": begin
        test_case(test_name);
        test_slip_recovery();
      end
      "latency":
        test_latency();
      "core_reset":
        test_core_reset();
      "ring": begin
        test_ring();
        test_ring_reset();
      end
      "faults": begin
        test_faults();
        test_credits();
      end
      "profile":
        test_profile();
      default:
        note_error($sformatf("bench: no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
