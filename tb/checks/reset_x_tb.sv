`timescale 1ns/1ps
// Control outputs after reset
module reset_x_tb;

  localparam int CORE_RESET_MIN = 64;
  localparam int RING_RESET_MIN = 4;
  localparam int IDLE_CYCLES = 2000;
  localparam int DRAIN_CYCLES = 2000;
  localparam int MAX_LINES = 1 << 16;
  localparam int OUTPUTS = 7;
  localparam real CORE_PERIOD_NS = 0.888889;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.217;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic fbin_valid = 1'b0;
  logic fbin_sob = 1'b0;
  logic fbin_sof = 1'b0;
  logic [47:0] fbin_data = '0;
  wire eqbin_valid;
  wire eqbin_sob;
  wire [55:0] eqbin_data;
  wire tsym_valid;
  wire tsym_sob;
  wire [55:0] tsym_data;
  wire llr_valid;
  wire llr_sof;
  wire [79:0] llr_data;
  wire llr_credit;
  wire prof_valid;
  wire [15:0] prof_data;
  wire prof_phase;
  wire ring_in_valid;
  wire [7:0] ring_in_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;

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

  // neighbours that return symbols and credits and send ring packets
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

  fde_ring_bfm u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #(RING_OFFSET_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
    end
  end

  // case data
  string case_dir = "tests/cases/short/";
  logic [31:0] params [8];
  logic [50:0] fbin_lines [MAX_LINES];
  int fbin_count = 0;
  bit play_on = 0;
  int play_pointer = 0;

  // counters
  int core_cycle = 0;
  int ring_cycle = 0;
  int core_released = 0;
  int ring_released = 0;
  string names [OUTPUTS] = '{"eqbin_valid", "eqbin_sob", "llr_valid", "llr_sof", "prof_valid", "prof_phase",
                             "ring_out_valid"};
  int first_known [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int checked_cycles [OUTPUTS];
  int eqbin_beats = 0;
  int llr_words = 0;
  int reports = 0;
  int ring_answers = 0;

  // record one sampled output
  task automatic sample(input int index, input logic value, input int cycle, input bit released);
    if (value !== 1'b0 && value !== 1'b1) begin
      first_known[index] = -1;
      if (released) begin
        unknown_cycles[index]++;
        if (unknown_cycles[index] <= 3)
          $display("ERROR %s is %b in cycle %0d after its reset", names[index], value, cycle);
      end
    end else if (first_known[index] < 0) begin
      first_known[index] = cycle;
    end
    if (released)
      checked_cycles[index]++;
  endtask

  // sample the core outputs on every falling core edge
  always @(negedge clk_core) begin
    core_cycle++;
    sample(0, eqbin_valid, core_cycle, core_released > 0);
    sample(1, eqbin_sob, core_cycle, core_released > 0);
    sample(2, llr_valid, core_cycle, core_released > 0);
    sample(3, llr_sof, core_cycle, core_released > 0);
    sample(4, prof_valid, core_cycle, core_released > 0);
    sample(5, prof_phase, core_cycle, core_released > 0);
    eqbin_beats += eqbin_valid === 1'b1;
    llr_words += llr_valid === 1'b1;
    reports += prof_valid === 1'b1;
  end

  always @(negedge clk_ring) begin
    ring_cycle++;
    sample(6, ring_out_valid, ring_cycle, ring_released > 0);
    ring_answers += ring_out_valid === 1'b1;
  end

  // play the fbin schedule
  always @(negedge clk_core) begin
    logic [50:0] line;
    if (play_on) begin
      line = fbin_lines[play_pointer];
      fbin_valid <= line[50];
      fbin_sof <= line[49];
      fbin_sob <= line[48];
      fbin_data <= line[47:0];
      play_pointer++;
      if (play_pointer >= fbin_count)
        play_on = 0;
    end else begin
      fbin_valid <= 1'b0;
      fbin_sof <= 1'b0;
      fbin_sob <= 1'b0;
      fbin_data <= '0;
    end
  end

`ifdef MISSING_RESET
  // Hold one register unknown through the reset and for a while after it, as a register without reset would be.
  initial begin
    force `MISSING_RESET = 1'bx;
    wait (core_released > 0);
    repeat (200) @(posedge clk_core);
    release `MISSING_RESET;
  end
`endif

  // reset, idle, traffic, drain
  initial begin
    int failed;
    int fd;
    logic [31:0] id_value;
    for (int index = 0; index < OUTPUTS; index++) first_known[index] = -1;

    // load the case
    fd = $fopen({case_dir, "fbin.hex"}, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %sfbin.hex", case_dir);
      $error("case missing");
      $finish;
    end
    $fclose(fd);
    $readmemh({case_dir, "params.hex"}, params);
    $readmemh({case_dir, "fbin.hex"}, fbin_lines);
    fbin_count = params[0];
    if (fbin_count <= 0 || fbin_count > MAX_LINES) begin
      $display("ERROR case %s: %0d fbin lines", case_dir, fbin_count);
      $error("case unusable");
      $finish;
    end
    u_te.load({case_dir, "tsym.hex"}, params[3]);
    u_te.round_trip = params[1];
    u_decoder.load({case_dir, "llr.hex"}, params[4]);
    u_decoder.initial_credits = params[6];

    // hold both resets for their minimum lengths
    fork
      begin
        repeat (CORE_RESET_MIN) @(negedge clk_core);
        rst_core_n = 1'b1;
        core_released = core_cycle;
        $display("[%0.1f ns] rst_core_n released after %0d core cycles", $realtime, CORE_RESET_MIN);
      end
      begin
        repeat (RING_RESET_MIN) @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_released = ring_cycle;
        $display("[%0.1f ns] rst_ring_n released after %0d ring cycles", $realtime, RING_RESET_MIN);
      end
    join

    // stay idle
    repeat (IDLE_CYCLES) @(negedge clk_core);
    $display("[core %0d] idle for %0d cycles, %0d unknown samples so far", core_cycle, IDLE_CYCLES,
             unknown_cycles.sum());

    // start the case in the cycle after a prof_phase cycle, with a register read on the ring
    u_te.enabled = 1;
    @(negedge clk_core iff prof_phase === 1'b1);
    play_pointer = 0;
    play_on = 1;
    $display("[core %0d] playing %0d fbin lines of %s", core_cycle, fbin_count, case_dir);
    fork
      u_ring.read_checked(16'h0000, id_value);
    join_none
    wait (!play_on);
    $display("[core %0d] case played, %0d eqbin beats and %0d LLR words so far", core_cycle, eqbin_beats, llr_words);
    repeat (DRAIN_CYCLES) @(negedge clk_core);

    // report
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESULT %s checked %0d cycles unknown %0d known since cycle %0d", names[index], checked_cycles[index],
               unknown_cycles[index], first_known[index]);
      if (unknown_cycles[index] != 0 || checked_cycles[index] == 0)
        failed++;
    end
    $display("RESULT traffic eqbin_beats %0d llr_words %0d reports %0d ring_bytes %0d", eqbin_beats, llr_words, reports,
             ring_answers);
    if (eqbin_beats == 0 || llr_words == 0 || reports == 0 || ring_answers == 0) begin
      $display("ERROR the traffic did not reach every output");
      failed++;
    end
    if (failed != 0) begin
      $display("X CHECK FAIL: %0d findings", failed);
      $error("control outputs unknown after reset");
    end else begin
      $display("X CHECK PASS");
    end
    $finish;
  end

  // end a run that hangs
  initial begin
    #((CORE_RESET_MIN + IDLE_CYCLES + MAX_LINES + DRAIN_CYCLES) * CORE_PERIOD_NS);
    $display("X CHECK FAIL: watchdog");
    $error("run did not finish");
    $finish;
  end

endmodule
