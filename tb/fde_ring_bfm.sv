`timescale 1ns/1ps
// Register ring requester model
module fde_ring_bfm (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam int NODE_DELAY = 6;
  localparam int PACKET_BYTES = 8;
  localparam int PACKET_GAP = 12;

  localparam logic [7:0] DONE = 8'h01;

  int errors = 0;
  int shown = 0;
  int cycle = 0;
  int last_start = -100;

  // bursts seen on ring_out, with their first ring cycles
  logic [7:0] burst [$];
  int         burst_cycle = 0;
  logic [7:0] returned [$][$];
  int         returned_cycle [$];
  int         out_bytes = 0;
  int         last_out_cycle = -1;
  bit         out_valid_before = 0;
  logic [7:0] held_byte = 8'd0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  task automatic note_error(input string text);
    errors++;
    if (shown < 20) $display("ERROR ring: %s", text);
    shown++;
  endtask

  // count cycles and take the bench's reset on the rising edge, so that every reader at the falling edge agrees
  logic reset_released = '0;
  int   quiet = 0;

  always @(posedge clk_ring) begin
    cycle++;
    reset_released <= rst_ring_n;
  end

  // check that the node stays quiet while its own reset is still active after the input rises
  always @(negedge clk_ring) begin
    if (reset_released !== 1'b1) begin
      quiet = 3;
    end else if (quiet > 0) begin
      quiet--;
      if (ring_out_valid !== 1'b0)
        note_error($sformatf("ring cycle %0d: ring_out_valid %b inside the ring reset", cycle, ring_out_valid));
    end
  end

  // collect bursts from ring_out
  // Between bursts ring_out_data must hold the last byte sent, or 0 after a ring reset.
  always @(negedge clk_ring) begin
    if (reset_released !== 1'b1) begin
      held_byte = 8'd0;
    end else if (ring_out_valid === 1'b1) begin
      held_byte = ring_out_data;
    end else if (ring_out_valid === 1'b0 && quiet == 0 && ring_out_data !== held_byte) begin
      note_error($sformatf("ring cycle %0d: ring_out_data %h between bursts, %h held expected", cycle, ring_out_data, held_byte));
      held_byte = ring_out_data;
    end
    if (ring_out_valid === 1'b1) begin
      if (!out_valid_before)
        burst_cycle = cycle;
      burst.push_back(ring_out_data);
      out_bytes++;
      last_out_cycle = cycle;
    end else begin
      if (ring_out_valid !== 1'b0 && reset_released === 1'b1 && quiet == 0)
        note_error($sformatf("ring cycle %0d: ring_out_valid unknown", cycle));
      if (out_valid_before) begin
        returned.push_back(burst);
        returned_cycle.push_back(burst_cycle);
        burst.delete();
      end
    end
    out_valid_before = (ring_out_valid === 1'b1);
  end

  // drive a burst of bytes on consecutive ring cycles
  task automatic send_burst(input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(negedge clk_ring);
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[i];
      if (i == 0)
        last_start = cycle;
    end
    @(negedge clk_ring);
    ring_in_valid <= 1'b0;
  endtask

  // wait for the next returned burst, or give up
  task automatic receive_burst(input int limit, output logic [7:0] bytes [$], output int start_cycle, output bit got);
    int waited;
    waited = 0;
    got = 0;
    while (returned.size() == 0 && waited < limit) begin
      @(negedge clk_ring);
      waited++;
    end
    if (returned.size() > 0) begin
      bytes = returned.pop_front();
      start_cycle = returned_cycle.pop_front();
      got = 1;
    end
  endtask

  // keep packet starts at least 12 ring cycles apart
  task automatic space_packets();
    while (cycle - last_start < PACKET_GAP)
      @(negedge clk_ring);
  endtask

  // send one packet and return what comes back
  task automatic exchange(input logic [7:0] packet [$], output logic [7:0] answer [$], output bit got);
    int sent_at;
    int back_at;
    space_packets();
    flush();
    send_burst(packet);
    sent_at = last_start;
    receive_burst(NODE_DELAY + PACKET_BYTES + 8, answer, back_at, got);
    if (got && back_at != sent_at + NODE_DELAY)
      note_error($sformatf("ring cycle %0d: packet sent in ring cycle %0d came back in cycle %0d, expected %0d",
                           cycle, sent_at, back_at, sent_at + NODE_DELAY));
  endtask

  function automatic string show(input logic [7:0] bytes [$]);
    string text;
    text = "";
    foreach (bytes[i]) text = {text, $sformatf("%h ", bytes[i])};
    return text;
  endfunction

  function automatic bit same_bytes(input logic [7:0] a [$], input logic [7:0] b [$], input int first, input int last);
    for (int i = first; i <= last; i++)
      if (a[i] !== b[i])
        return 0;
    return 1;
  endfunction

  // register write: status byte, or -1 when no packet returned
  task automatic write_register(input logic [15:0] address, input logic [31:0] data, output int status);
    logic [7:0] packet [$];
    logic [7:0] answer [$];
    bit got;
    packet = '{8'h80, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    exchange(packet, answer, got);
    status = -1;
    if (!got || answer.size() != PACKET_BYTES)
      return;
    status = answer[7];
    if (answer[0] != 8'hBF || !same_bytes(answer, packet, 1, 6))
      note_error($sformatf("write of %h to %h: sent %s, came back %s", data, address, show(packet), show(answer)));
  endtask

  // register read: status byte, or -1 when no packet returned
  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output int status);
    logic [7:0] packet [$];
    logic [7:0] answer [$];
    bit got;
    packet = '{8'h00, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    exchange(packet, answer, got);
    status = -1;
    data = '0;
    if (!got || answer.size() != PACKET_BYTES)
      return;
    status = answer[7];
    data = {answer[3], answer[4], answer[5], answer[6]};
    if (answer[0] != 8'h3F || !same_bytes(answer, packet, 1, 2))
      note_error($sformatf("read of %h: sent %s, came back %s", address, show(packet), show(answer)));
  endtask

  // read that must succeed
  task automatic read_checked(input logic [15:0] address, output logic [31:0] data);
    int status;
    read_register(address, data, status);
    if (status != DONE)
      note_error($sformatf("read of %h ended with status %0d, expected DONE only", address, status));
  endtask

  // write that must succeed
  task automatic write_checked(input logic [15:0] address, input logic [31:0] data);
    int status;
    write_register(address, data, status);
    if (status != DONE)
      note_error($sformatf("write of %h to %h ended with status %0d, expected DONE only", data, address, status));
  endtask

  // drop bursts still queued
  task automatic flush();
    returned.delete();
    returned_cycle.delete();
  endtask

endmodule
