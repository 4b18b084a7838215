`timescale 1ns/1ps
// Register ring and reset testbench
module tb_ring;

  localparam real CORE_HALF_NS = 0.4444;
  localparam real RING_HALF_NS = 5.0;
  localparam real CORE_RESET_NS = 64 * 2 * CORE_HALF_NS;

  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] RESET = 8'h02;
  localparam logic [7:0] ADDRESS = 8'h04;
  localparam logic [7:0] BUSY = 8'h08;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic core_running = 1'b1;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic         clk_half;
  logic         clk_qtr;
  logic         rst_core;
  logic         rst_half;
  logic         rst_qtr;
  logic         rst_ring;
  logic         half_phase;
  logic         qtr_phase;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  cfg_wu;
  logic [15:0]  cfg_pl;
  logic [15:0]  cfg_dm;
  logic [511:0] profile_table;
  logic [127:0] snr_thresholds;
  logic [7:0]   snr_hysteresis;

  always #(CORE_HALF_NS) clk_core = core_running ? ~clk_core : clk_core;

  initial begin
    #2.345;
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
    .test_mode  (1'b0),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .half_phase (half_phase),
    .qtr_phase  (qtr_phase)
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
    .hp_profile      (4'h5),
    .hp_far_end      (4'h6),
    .hp_crc_ok       (1'b1),
    .hp_sequence     (12'hABC),
    .hp_good_headers (16'h0102),
    .hp_crc_errors   (16'h0304),
    .hp_snr_latest   (8'h77),
    .hp_snr_min      (8'h55),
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
  int checks;
  int reset_outcomes;
  int done_outcomes;
  int lost_packets;
  int performed_writes;
  int writes_after_reset;

  task automatic fail(input string text);
    errors++;
    if (shown < 30) begin
      $display("tb: %0t: %s", $realtime, text);
    end
    shown++;
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: %h, expected %h", what, seen, expected));
    end
  endtask

  // log every register write that the core performs
  logic [47:0] write_log [$];
  realtime     write_times [$];
  int          writes_in_reset;
  realtime     core_release;

  logic [47:0] strobe_log [$];

  always @(posedge clk_core) begin
    if (u_ring.u_regs.write === 1'b1 && rst_core === 1'b0) begin
      strobe_log.push_back({u_ring.u_regs.access_address, u_ring.u_regs.access_data});
    end
    if (u_ring.u_regs.write === 1'b1 && u_ring.u_regs.read_address_error === 1'b0) begin
      if (rst_core !== 1'b0) begin
        writes_in_reset++;
      end else begin
        write_log.push_back({u_ring.u_regs.access_address, u_ring.u_regs.access_data});
        write_times.push_back($realtime);
      end
    end
  end

  // no byte leaves the node once its reset has acted
  logic ring_reset_before;

  always @(posedge clk_ring) begin
    if (rst_ring === 1'b1 && ring_reset_before === 1'b1 && ring_out_valid === 1'b1) begin
      fail("ring_out_valid during the ring reset");
    end
    ring_reset_before = rst_ring;
  end

  function automatic logic [63:0] request(input bit write, input logic [15:0] address,
                                          input logic [31:0] data);
    return u_bfm.packet(write, 1'b0, 0, address, data);
  endfunction

  // the packet that the target node sends on
  function automatic logic [63:0] answered(input logic [63:0] sent, input logic [7:0] status,
                                           input logic [31:0] data);
    logic [63:0] out;
    out = sent;
    if (!sent[62]) begin
      out[61:56] = 6'd63;
    end
    if (!sent[63] && status[0]) begin
      out[39:8] = data;
    end
    out[7:0] = sent[7:0] | status;
    return out;
  endfunction

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input logic [7:0] status, input logic [31:0] read_value);
    logic [63:0] sent;
    logic [63:0] answer;
    bit seen;
    sent = request(write, address, data);
    u_bfm.transfer(sent, answer, seen);
    checks++;
    if (!seen) begin
      fail($sformatf("no answer to %h", sent));
    end else begin
      expect_equal($sformatf("answer to %h", sent), answer, answered(sent, status, read_value));
    end
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value, output logic [7:0] status);
    logic [63:0] answer;
    bit seen;
    u_bfm.transfer(request(1'b0, address, 32'd0), answer, seen);
    value = answer[39:8];
    status = seen ? answer[7:0] : 8'hFF;
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (8) @(negedge clk_ring);
  endtask

  function automatic logic [31:0] reset_profile(input int index);
    case (index % 4)
      0: return 32'h00B5016C;
      1: return 32'h00510329;
      2: return 32'h0027867E;
      default: return 32'h0013CCFB;
    endcase
  endfunction

  // protocol cases
  task automatic protocol_cases();
    logic [63:0] sent;
    logic [63:0] answer;
    bit seen;
    int first;
    int count;

    $display("tb: protocol: reset values");
    access(1'b0, 16'h0000, 32'd0, DONE, 32'h46444531);
    access(1'b0, 16'h0001, 32'hFFFF_FFFF, DONE, {16'h0, fde_pkg::CFG_WU_RESET});
    access(1'b0, 16'h0002, 32'hFFFF_FFFF, DONE, {16'h0, fde_pkg::CFG_PL_RESET});
    access(1'b0, 16'h0003, 32'hFFFF_FFFF, DONE, 32'h0);
    access(1'b0, 16'h0004, 32'd0, DONE, 32'h1111);
    access(1'b0, 16'h0005, 32'd0, DONE, 32'h2222);
    access(1'b0, 16'h0006, 32'd0, DONE, 32'h3333);
    access(1'b0, 16'h0007, 32'd0, DONE, 32'h0ABC0165);
    access(1'b0, 16'h0008, 32'd0, DONE, 32'h03040102);
    access(1'b0, 16'h0009, 32'd0, DONE, 32'h00005577);
    access(1'b0, 16'h000A, 32'd0, DONE, 32'h00000008);
    for (int p = 0; p < 16; p++) begin
      access(1'b0, 16'(16 + p), 32'd0, DONE, reset_profile(p));
    end
    access(1'b0, 16'h0020, 32'd0, DONE, 32'h80604000);
    for (int i = 1; i < 4; i++) begin
      access(1'b0, 16'(32 + i), 32'd0, DONE, 32'hFFFFFFFF);
    end

    $display("tb: protocol: writes and reads");
    access(1'b1, 16'h0002, 32'hDEAD1234, DONE, 32'd0);
    access(1'b0, 16'h0002, 32'd0, DONE, 32'h00001234);
    expect_equal("cfg_pl", cfg_pl, 16'h1234);
    access(1'b1, 16'h0013, 32'hCAFEF00D, DONE, 32'd0);
    access(1'b0, 16'h0013, 32'd0, DONE, 32'hCAFEF00D);
    expect_equal("profile_table[3]", profile_table[127:96], 32'hCAFEF00D);
    access(1'b1, 16'h0022, 32'h11223344, DONE, 32'd0);
    expect_equal("snr_thresholds[2]", snr_thresholds[95:64], 32'h11223344);
    access(1'b1, 16'h000A, 32'h00000123, DONE, 32'd0);
    expect_equal("snr_hysteresis", snr_hysteresis, 8'h23);

    $display("tb: protocol: address errors");
    count = write_log.size();
    access(1'b1, 16'h0004, 32'h5555, DONE | ADDRESS, 32'd0);
    access(1'b1, 16'h0100, 32'h5555, DONE | ADDRESS, 32'd0);
    access(1'b0, 16'h0100, 32'hABCD, DONE | ADDRESS, 32'd0);
    access(1'b0, 16'h000B, 32'd0, DONE | ADDRESS, 32'd0);
    access(1'b1, 16'h0000, 32'h5555, DONE | ADDRESS, 32'd0);
    access(1'b0, 16'h0000, 32'd0, DONE, 32'h46444531);

    $display("tb: protocol: forwarding");
    sent = u_bfm.packet(1'b1, 1'b0, 3, 16'h0001, 32'h99);
    u_bfm.transfer(sent, answer, seen);
    expect_equal("hop 3 forwarded", answer, {sent[63:62], 6'd2, sent[55:0]});
    sent = u_bfm.packet(1'b1, 1'b0, 63, 16'h0001, 32'h99);
    u_bfm.transfer(sent, answer, seen);
    expect_equal("hop 63 forwarded", answer, sent);
    sent = u_bfm.packet(1'b0, 1'b1, 5, 16'h0001, 32'h99);
    u_bfm.transfer(sent, answer, seen);
    expect_equal("broadcast read forwarded", answer, sent);
    expect_equal("no core access while forwarding", 64'(write_log.size()), 64'(count));
    sent = u_bfm.packet(1'b1, 1'b1, 5, 16'h0003, 32'h4321);
    u_bfm.transfer(sent, answer, seen);
    expect_equal("broadcast write", answer, {sent[63:8], 8'h01});
    expect_equal("cfg_dm", cfg_dm, 16'h4321);

    $display("tb: protocol: long and short bursts");
    sent = request(1'b0, 16'h0000, 32'd0);
    u_bfm.clear();
    u_bfm.send(sent, 11, first);
    repeat (20) @(negedge clk_ring);
    checks++;
    if (u_bfm.out_bytes.size() != 11) begin
      fail($sformatf("long burst: %0d bytes out", u_bfm.out_bytes.size()));
    end else begin
      for (int i = 0; i < 11; i++) begin
        if (u_bfm.out_cycles[i] != first + 6 + i) begin
          fail("long burst: byte delay");
        end
      end
      expect_equal("long burst tail", {u_bfm.out_bytes[8], u_bfm.out_bytes[9], u_bfm.out_bytes[10]}, 24'hA8A9AA);
      expect_equal("long burst status", u_bfm.out_bytes[7], 8'h01);
    end
    u_bfm.clear();
    u_bfm.send(request(1'b1, 16'h0001, 32'h7777), 5, first);
    repeat (20) @(negedge clk_ring);
    expect_equal("short burst length", 64'(u_bfm.out_bytes.size()), 64'd5);
    access(1'b0, 16'h0001, 32'd0, DONE, {16'h0, fde_pkg::CFG_WU_RESET});

    $display("tb: protocol: a read too close behind a write is busy");
    count = write_log.size();
    u_bfm.clear();
    fork
      u_bfm.send(request(1'b1, 16'h0001, 32'h2468), 8, first);
      begin
        repeat (9) @(negedge clk_ring);
        u_bfm.send(request(1'b0, 16'h0002, 32'h0BAD0BAD), 8, first);
      end
    join
    repeat (16) @(negedge clk_ring);
    seen = u_bfm.collect(first, answer);
    expect_equal("busy answer", answer, answered(request(1'b0, 16'h0002, 32'h0BAD0BAD), BUSY, 32'd0));
    expect_equal("one write for two packets", 64'(write_log.size()), 64'(count + 1));
    access(1'b0, 16'h0001, 32'd0, DONE, 32'h2468);

    $display("tb: protocol: an answer that comes too late");
    count = write_log.size();
    u_bfm.clear();
    core_running = 1'b0;
    u_bfm.send(request(1'b1, 16'h0001, 32'h1357), 8, first);
    repeat (10) @(negedge clk_ring);
    core_running = 1'b1;
    repeat (6) @(negedge clk_ring);
    seen = u_bfm.collect(first, answer);
    expect_equal("late answer", answer, answered(request(1'b1, 16'h0001, 32'h1357), BUSY, 32'd0));
    expect_equal("late write still performed once", 64'(write_log.size()), 64'(count + 1));
    access(1'b0, 16'h0001, 32'd0, DONE, 32'h1357);
  endtask

  // every write strobe since start must be the one that was sent
  task automatic check_strobes(input int start, input logic [47:0] sent, input real offset);
    checks++;
    for (int i = start; i < strobe_log.size(); i++) begin
      if (strobe_log[i] !== sent) begin
        fail($sformatf("reset at %0.1f ns: write strobe %h, sent %h", offset, strobe_log[i], sent));
      end
    end
  endtask

  // core reset alone, started at offset ns from the first byte of a write
  task automatic core_reset_case(input real offset, input bit write, input logic [31:0] value);
    logic [63:0] sent;
    logic [63:0] answer;
    logic [7:0]  status;
    logic [31:0] readback;
    bit seen;
    int first;
    int start_count;
    int end_count;
    int strobe_count;
    bit late_write;
    access(1'b1, 16'h0001, 32'h0000AAAA, DONE, 32'd0);
    start_count = write_log.size();
    strobe_count = strobe_log.size();
    sent = request(write, 16'h0001, value);
    u_bfm.clear();
    fork
      begin
        #(offset < 0.0 ? -offset : 0.0);
        u_bfm.send(sent, 8, first);
      end
      begin
        #(offset > 0.0 ? offset : 0.0);
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
        core_release = $realtime;
      end
    join
    repeat (16) @(negedge clk_ring);
    seen = u_bfm.collect(first, answer);
    end_count = write_log.size();
    checks++;
    if (!seen) begin
      fail($sformatf("core reset at %0.1f ns: packet lost", offset));
    end else begin
      status = answer[7:0];
      if (status == RESET) begin
        expect_equal("refused packet passes on", answer, answered(sent, RESET, 32'd0));
      end else if (status == DONE) begin
        if (write) begin
          expect_equal("done write performed once", 64'(end_count - start_count), 64'd1);
        end else begin
          checks++;
          if (answer[39:8] !== 32'h0000AAAA && answer[39:8] !== {16'h0, fde_pkg::CFG_WU_RESET}) begin
            fail($sformatf("core reset at %0.1f ns: read %h", offset, answer[39:8]));
          end
        end
      end else begin
        fail($sformatf("core reset at %0.1f ns: status %h", offset, status));
      end
      if (status == RESET) begin
        reset_outcomes++;
      end else begin
        done_outcomes++;
      end
    end
    checks++;
    if (end_count - start_count > (write ? 1 : 0)) begin
      fail($sformatf("core reset at %0.1f ns: %0d writes", offset, end_count - start_count));
    end else if (end_count > start_count && write_log[start_count] !== {16'h0001, value}) begin
      fail($sformatf("core reset at %0.1f ns: invented write %h", offset, write_log[start_count]));
    end

    check_strobes(strobe_count, write ? {16'h0001, value} : 48'h0, offset);

    // a refused write is never performed after the reset
    late_write = (end_count > start_count) && (write_times[start_count] > core_release);
    checks++;
    if (seen && answer[7:0] == RESET && late_write) begin
      fail($sformatf("core reset at %0.1f ns: refused write performed after the reset", offset));
    end
    if (late_write) begin
      writes_after_reset++;
    end

    // the reset cleared the register unless the write came after it
    read_value(16'h0001, readback, status);
    expect_equal("status after a core reset", status, DONE);
    expect_equal("register after a core reset", readback,
                 late_write ? {16'h0, value[15:0]} : {16'h0, fde_pkg::CFG_WU_RESET});
    expect_equal("no replayed write", 64'(write_log.size()), 64'(end_count));
  endtask

  // ring reset alone, started at offset ns from the first byte of a write
  task automatic ring_reset_case(input real offset, input logic [31:0] value);
    logic [63:0] sent;
    logic [63:0] answer;
    logic [7:0]  status;
    logic [31:0] readback;
    bit seen;
    int first;
    int start_count;
    int end_count;
    int strobe_count;
    access(1'b1, 16'h0001, 32'h0000BBBB, DONE, 32'd0);
    start_count = write_log.size();
    strobe_count = strobe_log.size();
    sent = request(1'b1, 16'h0001, value);
    u_bfm.clear();
    fork
      begin
        #(offset < 0.0 ? -offset : 0.0);
        u_bfm.send(sent, 8, first);
      end
      begin
        #(offset > 0.0 ? offset : 0.0);
        rst_ring_n = 1'b0;
        repeat (4) @(posedge clk_ring);
        #(0.5);
        rst_ring_n = 1'b1;
      end
    join
    wait (rst_ring_n === 1'b1);
    repeat (16) @(negedge clk_ring);
    seen = u_bfm.collect(first, answer);
    end_count = write_log.size();
    if (seen) begin
      expect_equal("answer that left before the ring reset", answer, answered(sent, DONE, 32'd0));
    end else begin
      lost_packets++;
    end
    checks++;
    if (end_count - start_count > 1) begin
      fail($sformatf("ring reset at %0.1f ns: %0d writes", offset, end_count - start_count));
    end else if (end_count > start_count && write_log[start_count] !== {16'h0001, value}) begin
      fail($sformatf("ring reset at %0.1f ns: invented write %h", offset, write_log[start_count]));
    end
    if (end_count > start_count) begin
      performed_writes++;
    end
    check_strobes(strobe_count, {16'h0001, value}, offset);
    read_value(16'h0001, readback, status);
    expect_equal("status after a ring reset", status, DONE);
    expect_equal("register after a ring reset", readback, (end_count > start_count) ? {16'h0, value[15:0]} : 32'h0000BBBB);
    expect_equal("no replayed write after a ring reset", 64'(write_log.size()), 64'(end_count));
  endtask

  initial begin
    int seed;
    logic [63:0] answer;
    bit seen;
    int first;
    logic [31:0] readback;
    logic [7:0] status;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    $display("tb: reset both domains");
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (8) @(negedge clk_ring);
    checks++;
    if ($isunknown({ring_out_valid, ring_out_data, cfg_wu, cfg_pl, cfg_dm})) begin
      fail("unknown output after the reset");
    end

    protocol_cases();

    $display("tb: core reset alone in every cycle of a write and a read");
    for (real offset = -70.0; offset < 160.0; offset += 3.1) begin
      core_reset_case(offset, 1'b1, 32'h00005000 + 32'($rtoi(offset * 10.0) & 16'hFFF));
      core_reset_case(offset + 1.3, 1'b0, 32'h0);
    end
    $display("tb: core reset outcomes: %0d RESET, %0d DONE, %0d writes after the reset",
             reset_outcomes, done_outcomes, writes_after_reset);
    checks++;
    if (reset_outcomes < 10 || done_outcomes < 10) begin
      fail("core reset sweep did not reach both outcomes");
    end

    $display("tb: ring reset alone in every cycle of a write");
    for (real offset = -40.0; offset < 160.0; offset += 2.7) begin
      ring_reset_case(offset, 32'h00006000 + 32'($rtoi(offset * 10.0) & 16'hFFF));
    end
    $display("tb: ring reset outcomes: %0d packets lost, %0d writes performed", lost_packets, performed_writes);
    checks++;
    if (lost_packets < 5 || performed_writes < 5) begin
      fail("ring reset sweep did not reach both outcomes");
    end

    $display("tb: both resets together at their minimum lengths");
    for (real offset = 0.0; offset < 150.0; offset += 11.3) begin
      u_bfm.clear();
      fork
        u_bfm.send(request(1'b1, 16'h0003, 32'h0000EEEE), 8, first);
        begin
          #(offset);
          rst_core_n = 1'b0;
          rst_ring_n = 1'b0;
          repeat (4) @(posedge clk_ring);
          rst_ring_n = 1'b1;
          wait (rst_ring_n === 1'b1);
          #(CORE_RESET_NS - 40.0);
          rst_core_n = 1'b1;
        end
      join
      repeat (16) @(negedge clk_ring);
      access(1'b0, 16'h0003, 32'd0, DONE, 32'h0);
    end

    $display("tb: access in the first cycle allowed after each reset");
    for (int i = 0; i < 3; i++) begin
      real shift;
      shift = (i == 0) ? 0.1 : ((i == 1) ? 2.5 : 4.8);

      // a read whose request point is the fourth ring edge after the core reset
      @(negedge clk_ring);
      rst_core_n = 1'b0;
      #(CORE_RESET_NS);
      @(posedge clk_ring);
      #(shift);
      rst_core_n = 1'b1;
      u_bfm.transfer(request(1'b0, 16'h0000, 32'd0), answer, seen);
      expect_equal("read whose request point is the fourth ring edge after the core reset",
                   answer, answered(request(1'b0, 16'h0000, 32'd0), DONE, 32'h46444531));
      u_bfm.transfer(request(1'b1, 16'h0001, 32'h0000CCCC), answer, seen);
      expect_equal("write right after that",
                   answer, answered(request(1'b1, 16'h0001, 32'h0000CCCC), DONE, 32'd0));

      // a packet 5 ring cycles after the ring reset, idle in the cycle before
      @(negedge clk_ring);
      rst_ring_n = 1'b0;
      repeat (4) @(negedge clk_ring);
      @(posedge clk_ring);
      #(shift);
      rst_ring_n = 1'b1;
      repeat (5) @(negedge clk_ring);
      u_bfm.transfer(request(1'b0, 16'h0001, 32'd0), answer, seen);
      expect_equal("read 5 ring cycles after the ring reset",
                   answer, answered(request(1'b0, 16'h0001, 32'd0), DONE, 32'h0000CCCC));
    end

    $display("tb: %0d write strobes overridden by the core reset", writes_in_reset);
    if (errors == 0) begin
      $display("tb: PASS: %0d checks", checks);
    end else begin
      $display("tb: FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("tb: FAIL: time-out");
    $fatal(1);
  end

endmodule
