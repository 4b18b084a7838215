`timescale 1ns/1ps
// Scan shift bench
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int PATTERN_BITS = 256;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.217;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  fde_rx dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (1'b0),
    .rst_ring_n     (1'b0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fbin_valid     (1'b0),
    .fbin_sob       (1'b0),
    .fbin_sof       (1'b0),
    .fbin_data      (48'd0),
    .eqbin_valid    (),
    .eqbin_sob      (),
    .eqbin_data     (),
    .tsym_valid     (1'b0),
    .tsym_sob       (1'b0),
    .tsym_data      (56'd0),
    .llr_valid      (),
    .llr_sof        (),
    .llr_data       (),
    .llr_credit     (1'b0),
    .prof_valid     (),
    .prof_data      (),
    .prof_phase     (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  // chain description from the plusargs
  int length [CHAINS];
  bit on_ring [CHAINS];
  bit inverts [CHAINS];
  int shifts [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit stream [CHAINS][MAX_LENGTH + PATTERN_BITS];
  bit done [CHAINS];
  int finished = 0;
  int ring_flag;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
          length[chain] > MAX_LENGTH) begin
        $display("ERROR chain %0d: no usable +length%0d", chain, chain);
        $error("scan bench cannot run");
        $finish;
      end
      ring_flag = 0;
      void'($value$plusargs($sformatf("ring%0d=%%d", chain), ring_flag));
      on_ring[chain] = ring_flag != 0;
      // Every SDFH stage stores and drives the complement of its scan input.
      inverts[chain] = length[chain] % 2;
      $display("chain %0d: %0d flops on %s, output %s", chain, length[chain], on_ring[chain] ? "clk_ring" : "clk_core",
               inverts[chain] ? "inverted" : "true");
    end
  end

  // pattern of each chain, a 16-bit LFSR with its own seed
  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN_BITS; bit_index++) begin
        stream[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  // clocks, both at the shift period
  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #(RING_OFFSET_NS);
    forever begin
      #(SHIFT_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
    end
  end

  // compare one chain's output with the bit shifted in a chain length ago, then drive the next bit
  task automatic shift_step(input int chain);
    int expected;
    if (done[chain])
      return;
    if (shifts[chain] >= length[chain]) begin
      expected = stream[chain][shifts[chain] - length[chain]] ^ inverts[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected[0]) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 5)
          $display("ERROR chain %0d: shift %0d, scan_out %b, expected %0d", chain, shifts[chain], scan_out[chain],
                   expected);
      end
    end
    if (shifts[chain] >= length[chain] + PATTERN_BITS) begin
      done[chain] = 1;
      finished++;
      return;
    end
    scan_in[chain] <= stream[chain][shifts[chain]];
    shifts[chain]++;
    if (shifts[chain] % 500 == 0)
      $display("[%0t ns] chain %0d: %0d shifts, %0d bits compared, %0d mismatches", $time, chain, shifts[chain],
               compared[chain], mismatches[chain]);
  endtask

  // shift on the falling edge of each chain's clock
  always @(negedge clk_core) begin
    for (int chain = 0; chain < CHAINS; chain++)
      if (!on_ring[chain])
        shift_step(chain);
  end

  always @(negedge clk_ring) begin
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_ring[chain])
        shift_step(chain);
  end

  // report when every chain has shifted its pattern through
  initial begin
    int failed;
    #1;
    wait (finished == CHAINS);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("RESULT chain %0d length %0d compared %0d mismatches %0d", chain, length[chain], compared[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS + 1)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

  // end a run that hangs
  initial begin
    #((MAX_LENGTH + PATTERN_BITS + 100) * SHIFT_PERIOD_NS * 1.0);
    $display("SCAN FAIL: watchdog");
    $error("scan shift did not finish");
    $finish;
  end

endmodule
