`timescale 1ns/1ps
// Header and profile unit testbench
module tb_header;

  localparam real CORE_HALF_NS = 0.4444;
  localparam real RING_HALF_NS = 5.0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic test_mode = 1'b0;

  logic         clk_half;
  logic         clk_qtr;
  logic         rst_core;
  logic         rst_half;
  logic         rst_qtr;
  logic         rst_ring;
  logic         half_phase;
  logic         qtr_phase;
  logic         hdr_valid = 1'b0;
  logic         hdr_first = 1'b0;
  logic         hdr_last = 1'b0;
  logic [3:0]   hdr_bits = 4'd0;
  logic [7:0]   frame_snr = 8'd0;
  logic         frame_snr_toggle = 1'b0;
  logic [31:0]  prof_word;
  logic         prof_load;
  logic         prof_valid;
  logic [15:0]  prof_data;
  logic         prof_phase;
  logic [511:0] profile_table;
  logic [127:0] snr_thresholds;
  logic [7:0]   snr_hysteresis;
  logic [3:0]   hp_profile;
  logic [3:0]   hp_far_end;
  logic         hp_crc_ok;
  logic [11:0]  hp_sequence;
  logic [15:0]  hp_good_headers;
  logic [15:0]  hp_crc_errors;
  logic [7:0]   hp_snr_latest;
  logic [7:0]   hp_snr_min;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  cfg_wu;
  logic [15:0]  cfg_pl;
  logic [15:0]  cfg_dm;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #1.234;
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  fde_rst u_rst (
    .clk_core   (clk_core),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .rst_core   (rst_core),
    .rst_half   (rst_half),
    .rst_qtr    (rst_qtr),
    .rst_ring   (rst_ring)
  );

  fde_clk u_clk (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .test_mode  (test_mode),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .half_phase (half_phase),
    .qtr_phase  (qtr_phase)
  );

  fde_hp u_hp (
    .clk_core         (clk_core),
    .clk_qtr          (clk_qtr),
    .rst_core         (rst_core),
    .rst_qtr          (rst_qtr),
    .half_phase       (half_phase),
    .qtr_phase        (qtr_phase),
    .hdr_valid        (hdr_valid),
    .hdr_first        (hdr_first),
    .hdr_last         (hdr_last),
    .hdr_bits         (hdr_bits),
    .frame_snr        (frame_snr),
    .frame_snr_toggle (frame_snr_toggle),
    .prof_word        (prof_word),
    .prof_load        (prof_load),
    .prof_valid       (prof_valid),
    .prof_data        (prof_data),
    .prof_phase       (prof_phase),
    .profile_table    (profile_table),
    .snr_thresholds   (snr_thresholds),
    .snr_hysteresis   (snr_hysteresis),
    .hp_profile       (hp_profile),
    .hp_far_end       (hp_far_end),
    .hp_crc_ok        (hp_crc_ok),
    .hp_sequence      (hp_sequence),
    .hp_good_headers  (hp_good_headers),
    .hp_crc_errors    (hp_crc_errors),
    .hp_snr_latest    (hp_snr_latest),
    .hp_snr_min       (hp_snr_min)
  );

  fde_ring u_ring (
    .clk_ring        (clk_ring),
    .rst_ring        (rst_ring),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .cfg_wu          (cfg_wu),
    .cfg_pl          (cfg_pl),
    .cfg_dm          (cfg_dm),
    .sts_wu          (16'h1111),
    .sts_pl          (16'h2222),
    .sts_dm          (16'h3333),
    .hp_profile      (hp_profile),
    .hp_far_end      (hp_far_end),
    .hp_crc_ok       (hp_crc_ok),
    .hp_sequence     (hp_sequence),
    .hp_good_headers (hp_good_headers),
    .hp_crc_errors   (hp_crc_errors),
    .hp_snr_latest   (hp_snr_latest),
    .hp_snr_min      (hp_snr_min),
    .profile_table   (profile_table),
    .snr_thresholds  (snr_thresholds),
    .snr_hysteresis  (snr_hysteresis)
  );

  ring_bfm u_bfm (
    .clk_ring       (clk_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  int errors;
  int shown;
  int cycle;
  int half_edges;
  int qtr_edges;
  int last_qtr_cycle;

  task automatic fail(input string text);
    errors++;
    if (shown < 20) begin
      $display("tb: cycle %0d: %s", cycle, text);
    end
    shown++;
  endtask

  // count core cycles and divided edges
  always @(posedge clk_core) begin
    cycle = cycle + 1;
  end

  always @(posedge clk_half) begin
    half_edges = half_edges + 1;
  end

  always @(posedge clk_qtr) begin
    qtr_edges = qtr_edges + 1;
  end

  // check the divider phases, the gates and prof_phase against a counter of
  // our own that starts in the first cycle after the core reset
  int   phase_count = -1;
  int   half_edges_seen;
  int   qtr_edges_seen;
  bit   expect_half;
  bit   expect_qtr;
  bit   expect_open;
  bit   seen_reset;
  int   phase_checks;
  int   reset_edges_checked;

  always @(negedge clk_core) begin
    bit half_edge;
    bit qtr_edge;
    half_edge = (half_edges != half_edges_seen);
    qtr_edge = (qtr_edges != qtr_edges_seen);
    half_edges_seen = half_edges;
    qtr_edges_seen = qtr_edges;
    if (qtr_edge) begin
      last_qtr_cycle = cycle;
    end
    if (expect_open) begin
      reset_edges_checked++;
      if (!half_edge || !qtr_edge) begin
        fail("divided clocks not open during the core reset");
      end
    end else if (phase_count >= 0 && test_mode == 1'b0) begin
      phase_checks++;
      if (half_edge != expect_half) begin
        fail($sformatf("clk_half edge %0b, expected %0b", half_edge, expect_half));
      end
      if (qtr_edge != expect_qtr) begin
        fail($sformatf("clk_qtr edge %0b, expected %0b", qtr_edge, expect_qtr));
      end
    end
    if (rst_core === 1'b1) begin
      phase_count = -1;
      expect_open = seen_reset;
      seen_reset = 1'b1;
    end else if (rst_core === 1'b0 && seen_reset) begin
      expect_open = 1'b0;
      phase_count = (phase_count + 1) % 4;
      expect_half = phase_count[0];
      expect_qtr = (phase_count == 3);
      if (test_mode == 1'b0) begin
        if (half_phase !== expect_half || qtr_phase !== expect_qtr) begin
          fail($sformatf("half_phase %b qtr_phase %b, expected %0b %0b", half_phase, qtr_phase,
                         expect_half, expect_qtr));
        end
        if (prof_phase !== expect_qtr) begin
          fail($sformatf("prof_phase %b, expected %0b", prof_phase, expect_qtr));
        end
      end
    end
  end

  // watch prof_load
  int   load_cycles [$];
  logic [31:0] load_words [$];

  always @(negedge clk_core) begin
    if (rst_core === 1'b0 && prof_load !== 1'b0) begin
      load_cycles.push_back(cycle);
      load_words.push_back(prof_word);
    end
  end

  // sample the report as a clk_core receiver does
  logic [15:0] reports [$];
  int          report_valid_samples;

  always @(posedge clk_core) begin
    if (rst_core === 1'b0 && prof_phase === 1'b1 && prof_valid === 1'b1) begin
      reports.push_back(prof_data);
    end
  end

  // check that no control output is unknown after the reset
  always @(negedge clk_core) begin
    if (cycle > 40 && $isunknown({prof_load, prof_valid, prof_phase, prof_data, prof_word,
                                  half_phase, qtr_phase, clk_half, clk_qtr})) begin
      fail("unknown control output");
    end
  end

  // ring access with the status checked
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [63:0] answer;
    bit seen;
    u_bfm.transfer(u_bfm.packet(write, 1'b0, 0, address, data), answer, seen);
    value = answer[39:8];
    if (!seen) begin
      fail($sformatf("no ring answer for address %h", address));
    end else if (answer[7:0] != 8'h01) begin
      fail($sformatf("ring status %h for address %h", answer[7:0], address));
    end
  endtask

  // send one header at the given divider phase
  task automatic send_header(input logic [127:0] header, input int wait_cycles, output int last);
    @(posedge clk_qtr);
    @(negedge clk_core);
    repeat (wait_cycles) @(negedge clk_core);
    for (int beat = 0; beat < 32; beat++) begin
      hdr_valid = 1'b1;
      hdr_first = (beat == 0);
      hdr_last = (beat == 31);
      hdr_bits = header[4*beat +: 4];
      last = cycle;
      @(negedge clk_core);
    end
    hdr_valid = 1'b0;
    hdr_first = 1'b0;
    hdr_last = 1'b0;
    hdr_bits = 4'd0;
  endtask

  string       cases;
  logic [31:0] params [2];
  logic [191:0] frames [64];
  logic [47:0] writes [8];
  logic [31:0] status [3];
  logic [191:0] after_reset [1];
  int          latency_seen [5];

  initial begin
    logic [31:0] value;
    int frame_count;
    int expected_reports;
    logic [15:0] expected [$];

    if (!$value$plusargs("cases=%s", cases)) begin
      $display("tb: FAIL: no +cases");
      $finish;
    end
    $readmemh({cases, "/params.hex"}, params);
    $readmemh({cases, "/frames.hex"}, frames);
    $readmemh({cases, "/ring.hex"}, writes);
    $readmemh({cases, "/status.hex"}, status);
    $readmemh({cases, "/after_reset.hex"}, after_reset);
    frame_count = int'(params[0]);
    $display("tb: %0d frames, %0d register writes", frame_count, params[1]);

    // reset both domains for their minimum lengths
    repeat (64) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (8) @(negedge clk_ring);
    if (reset_edges_checked < 40) begin
      fail($sformatf("only %0d core edges checked for open gates in reset", reset_edges_checked));
    end

    // configure through the ring
    for (int i = 0; i < int'(params[1]); i++) begin
      ring_access(1'b1, writes[i][47:32], writes[i][31:0], value);
    end
    ring_access(1'b0, 16'h0015, 32'd0, value);
    if (value != writes[0][31:0]) begin
      fail($sformatf("PROFILE[5] reads %h", value));
    end
    $display("tb: registers written");

    // send the frames
    for (int f = 0; f < frame_count; f++) begin
      logic [191:0] vector;
      int phase;
      int last;
      int w;
      bit good;
      vector = frames[f];
      good = vector[176];
      phase = int'(vector[187:186]);
      if (vector[185]) begin
        @(posedge clk_half);
        frame_snr <= vector[184:177];
        frame_snr_toggle <= ~frame_snr_toggle;
      end
      repeat (40) @(negedge clk_core);
      load_cycles.delete();
      load_words.delete();
      send_header(vector[127:0], (3 - phase) % 4, last);
      repeat (16) @(negedge clk_core);

      // find the first quarter-rate edge after the edge that ends cycle last
      w = 0;
      for (int edge_index = last + 2; edge_index <= last + 5; edge_index++) begin
        if (w == 0 && ((edge_index - last_qtr_cycle) % 4 + 4) % 4 == 0) begin
          w = edge_index - last - 1;
        end
      end
      if (w != phase + 1) begin
        fail($sformatf("frame %0d: first clk_qtr edge %0d cycles after the last beat, planned %0d",
                       f, w, phase + 1));
      end
      if (good) begin
        if (load_cycles.size() != 1) begin
          fail($sformatf("frame %0d: %0d prof_load pulses", f, load_cycles.size()));
        end else begin
          latency_seen[w]++;
          if (load_cycles[0] - last != w + 2) begin
            fail($sformatf("frame %0d: prof_load %0d cycles after hdr_last, expected %0d",
                           f, load_cycles[0] - last, w + 2));
          end
          if (load_words[0] !== vector[159:128]) begin
            fail($sformatf("frame %0d: prof_word %h, expected %h", f, load_words[0], vector[159:128]));
          end
        end
      end else if (load_cycles.size() != 0) begin
        fail($sformatf("frame %0d: prof_load after a bad CRC", f));
      end
      expected.push_back(vector[175:160]);
      repeat (20) @(negedge clk_core);
    end

    // compare the reports
    if (reports.size() != expected.size()) begin
      fail($sformatf("%0d reports, expected %0d", reports.size(), expected.size()));
    end
    foreach (expected[i]) begin
      if (i < reports.size() && reports[i] !== expected[i]) begin
        fail($sformatf("report %0d is %h, expected %h", i, reports[i], expected[i]));
      end
    end
    $display("tb: %0d reports compared", expected.size());

    // read the status registers
    for (int i = 0; i < 3; i++) begin
      ring_access(1'b0, 16'(7 + i), 32'd0, value);
      if (value !== status[i]) begin
        fail($sformatf("status register %0d reads %h, expected %h", 7 + i, value, status[i]));
      end
    end

    // cut a header with a core reset, then decode the next one
    $display("tb: core reset in the middle of a header");
    begin
      int last;
      int reports_before;
      @(negedge clk_core);
      for (int beat = 0; beat < 16; beat++) begin
        hdr_valid = 1'b1;
        hdr_first = (beat == 0);
        hdr_bits = after_reset[0][4*beat +: 4];
        if (beat == 12) begin
          rst_core_n = 1'b0;
        end
        @(negedge clk_core);
      end
      hdr_valid = 1'b0;
      hdr_first = 1'b0;
      repeat (60) @(negedge clk_core);
      rst_core_n = 1'b1;
      repeat (16) @(negedge clk_core);
      reports_before = reports.size();
      load_cycles.delete();
      load_words.delete();
      send_header(after_reset[0][127:0], 0, last);
      repeat (20) @(negedge clk_core);
      if (load_cycles.size() != 1 || load_words[0] !== after_reset[0][159:128]) begin
        fail($sformatf("after the core reset: %0d prof_load pulses, word %h, expected %h",
                       load_cycles.size(), load_words.size() > 0 ? load_words[0] : 32'h0,
                       after_reset[0][159:128]));
      end
      if (reports.size() != reports_before + 1 || reports[reports.size() - 1] !== after_reset[0][175:160]) begin
        fail($sformatf("after the core reset: report %h, expected %h", reports[reports.size() - 1],
                       after_reset[0][175:160]));
      end
    end

    // the divided clocks follow clk_core in shift mode
    test_mode = 1'b1;
    repeat (2) @(negedge clk_core);
    begin
      int half_start;
      int qtr_start;
      half_start = half_edges;
      qtr_start = qtr_edges;
      repeat (8) @(negedge clk_core);
      if (half_edges - half_start != 8 || qtr_edges - qtr_start != 8) begin
        fail("divided clocks not open in test mode");
      end
    end


    $display("tb: header latency seen for w = 1..4: %0d %0d %0d %0d, phase checks %0d",
             latency_seen[1], latency_seen[2], latency_seen[3], latency_seen[4], phase_checks);
    for (int i = 1; i <= 4; i++) begin
      if (latency_seen[i] == 0) begin
        fail($sformatf("no header with w = %0d", i));
      end
    end
    if (errors == 0) begin
      $display("tb: PASS");
    end else begin
      $display("tb: FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("tb: FAIL: time-out");
    $fatal(1);
  end

endmodule
