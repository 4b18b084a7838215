`timescale 1ns/1ps
// Transform engine return model
module fde_te_model (
  input  logic        clk_core,
  input  logic        eqbin_valid,
  input  logic        eqbin_sob,
  output logic        tsym_valid,
  output logic        tsym_sob,
  output logic [55:0] tsym_data
);

  localparam int BEATS = 256;
  localparam int MAX_BEATS = 1 << 18;

  // returned beats {sob, data}, block by block
  logic [56:0] beats [MAX_BEATS];
  int block_count = 0;

  // settings from the test
  int round_trip = 512;
  int next_block = 0;
  bit enabled = 0;

  // state and counters
  int cycle = 0;
  int errors = 0;
  int queue_start [$];
  int queue_block [$];
  int active_block = -1;
  int beat = 0;
  int block_start [MAX_BEATS / BEATS];

  initial begin
    tsym_valid = 1'b0;
    tsym_sob = 1'b0;
    tsym_data = '0;
  end

  task automatic load(input string path, input int count);
    foreach (beats[i]) beats[i] = '0;
    $readmemh(path, beats);
    block_count = count / BEATS;
    next_block = 0;
  endtask

  task automatic set_beat(input int index, input logic [56:0] value);
    beats[index] = value;
  endtask

  task automatic set_blocks(input int count);
    block_count = count;
  endtask

  // return a block that never left through eqbin
  task automatic return_block(input int block, input int start);
    queue_start.push_back(start);
    queue_block.push_back(block);
  endtask

  // blocks still owed
  function automatic int pending();
    return queue_start.size() + ((active_block >= 0) ? 1 : 0);
  endfunction

  // forget queued blocks, as a new transform engine would
  task automatic flush();
    queue_start.delete();
    queue_block.delete();
    active_block = -1;
  endtask

  // count cycles on the rising edge, so that every reader at the falling edge agrees
  always @(posedge clk_core)
    cycle++;

  always @(negedge clk_core) begin
    int start;

    // queue each block that leaves through eqbin
    if (enabled && eqbin_valid === 1'b1 && eqbin_sob === 1'b1) begin
      if (next_block >= block_count) begin
        errors++;
        $display("ERROR tsym: cycle %0d: eqbin block %0d has no block to return (%0d in the case)",
                 cycle, next_block, block_count);
      end
      queue_start.push_back(cycle + round_trip);
      queue_block.push_back(next_block);
      next_block++;
    end

    // start the next block exactly on time
    if (active_block < 0 && queue_start.size() > 0) begin
      start = queue_start[0];
      if (start == cycle) begin
        active_block = queue_block[0];
        void'(queue_start.pop_front());
        void'(queue_block.pop_front());
        beat = 0;
        block_start[active_block] = cycle;
      end else if (start < cycle) begin
        errors++;
        $display("ERROR tsym: cycle %0d: block %0d due at cycle %0d overlaps the block before",
                 cycle, queue_block[0], start);
        void'(queue_start.pop_front());
        void'(queue_block.pop_front());
      end
    end

    // drive one beat
    if (active_block >= 0) begin
      tsym_valid <= 1'b1;
      tsym_sob <= beats[active_block * BEATS + beat][56];
      tsym_data <= beats[active_block * BEATS + beat][55:0];
      beat++;
      if (beat == BEATS)
        active_block = -1;
    end else begin
      tsym_valid <= 1'b0;
      tsym_sob <= 1'b0;
    end
  end

endmodule
