// Credit wait after reset
module tb_credit_wait;
  import fde_pkg::*;

  localparam int CREDITS = 5;

  logic        clk_core;
  logic        rst_core_n;
  logic        rst_core_n_late;
  logic        rst_core;
  logic        rst_half;
  logic        rst_qtr;
  logic        rst_ring;
  logic        llr_valid;
  logic        llr_sof;
  logic [79:0] llr_data;
  logic        llr_credit;
  logic [15:0] sts_dm;
  int          errors;

  // rst_core_n reaches the synchronizer one cycle late, as after a late resolution
  fde_rst u_rst (
    .clk_core   (clk_core),
    .clk_half   (clk_core),
    .clk_qtr    (clk_core),
    .clk_ring   (clk_core),
    .rst_core_n (rst_core_n_late),
    .rst_ring_n (1'b1),
    .rst_core   (rst_core),
    .rst_half   (rst_half),
    .rst_qtr    (rst_qtr),
    .rst_ring   (rst_ring)
  );

  fde_dm dut (
    .clk_core   (clk_core),
    .scan_en    (1'b0),
    .rst_core   (rst_core),
    .dm_valid   (1'b0),
    .dm_sob     (1'b0),
    .dm_type    (2'd0),
    .dm_first   (1'b0),
    .dm_sym     (48'd0),
    .dm_scale   (8'd0),
    .prof_word  (32'd0),
    .prof_load  (1'b0),
    .cfg_dm     (16'd0),
    .sts_dm     (sts_dm),
    .llr_valid  (llr_valid),
    .llr_sof    (llr_sof),
    .llr_data   (llr_data),
    .llr_credit (llr_credit)
  );

  initial begin
    clk_core = 1'b0;
    forever #1 clk_core = !clk_core;
  end

  // release the reset, send CREDITS credits from cycle wait after the rise
  task automatic release_reset(input int wait_cycles, input int counted);
    rst_core_n = 1'b0;
    rst_core_n_late = 1'b0;
    llr_credit = 1'b0;
    repeat (12) @(negedge clk_core);
    rst_core_n = 1'b1;
    for (int cycle = 0; cycle < wait_cycles + CREDITS + 8; cycle++) begin
      llr_credit = cycle >= wait_cycles && cycle < wait_cycles + CREDITS;
      @(negedge clk_core);
      rst_core_n_late = 1'b1;
    end
    if (int'(dut.u_credit.credits) != counted) begin
      errors++;
      $display("tb: wait %0d: %0d credits counted, expected %0d", wait_cycles, dut.u_credit.credits, counted);
    end else begin
      $display("tb: wait %0d: %0d of %0d credits counted", wait_cycles, counted, CREDITS);
    end
  endtask

  initial begin
    errors = 0;
    release_reset(CREDIT_WAIT_MIN, CREDITS);
    release_reset(4, CREDITS);
    release_reset(3, CREDITS - 1);
    if (errors != 0) begin
      $fatal(1, "tb: FAIL with %0d errors", errors);
    end
    $display("tb: PASS");
    $finish;
  end

endmodule
