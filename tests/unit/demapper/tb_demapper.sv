// Demapper unit testbench
module tb_demapper;
  import fde_pkg::*;

  localparam int MAX_CYCLES = 65536;
  localparam int SATURATE_CYCLES = 80000;

  logic        clk_core;
  logic        rst_core;
  logic        dm_valid;
  logic        dm_sob;
  logic [1:0]  dm_type;
  logic        dm_first;
  logic [47:0] dm_sym;
  logic [7:0]  dm_scale;
  logic [31:0] prof_word;
  logic        prof_load;
  logic [15:0] cfg_dm;
  logic [15:0] sts_dm;
  logic        llr_valid;
  logic        llr_sof;
  logic [79:0] llr_data;
  logic        llr_credit;

  logic [95:0] stimulus [MAX_CYCLES];
  logic [99:0] expected [MAX_CYCLES];
  logic [31:0] params [1];
  logic [99:0] seen;
  string       cases;
  int          cycles;
  int          errors;
  int          words;
  logic [15:0] last_overflows;

  fde_dm dut (
    .clk_core   (clk_core),
    .scan_en    (1'b0),
    .rst_core   (rst_core),
    .dm_valid   (dm_valid),
    .dm_sob     (dm_sob),
    .dm_type    (dm_type),
    .dm_first   (dm_first),
    .dm_sym     (dm_sym),
    .dm_scale   (dm_scale),
    .prof_word  (prof_word),
    .prof_load  (prof_load),
    .cfg_dm     (cfg_dm),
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

  // drive one cycle of inputs
  task automatic drive(input logic [95:0] line);
    rst_core = line[95];
    llr_credit = line[94];
    dm_valid = line[93];
    dm_sob = line[92];
    dm_type = line[91:90];
    dm_first = line[89];
    prof_load = line[88];
    dm_scale = line[87:80];
    prof_word = line[79:48];
    dm_sym = line[47:0];
  endtask

  initial begin
    errors = 0;
    words = 0;
    cfg_dm = 16'h0000;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_demapper";
    end
    $readmemh({cases, "/params.hex"}, params);
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/expected.hex"}, expected);
    cycles = int'(params[0]);
    if (cycles < 1000 || cycles > MAX_CYCLES) begin
      $fatal(1, "tb: bad cycle count %0d in %s", cycles, cases);
    end
    $display("tb: %0d cycles from %s", cycles, cases);

    // compare every cycle of the vectors
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_core);
      seen = {2'b00, llr_valid, llr_sof, sts_dm, llr_data};
      if (n > 0 && seen !== expected[n]) begin
        errors++;
        if (errors <= 10) begin
          $display("tb: cycle %0d: got %h, expected %h", n, seen, expected[n]);
        end
      end
      if (n > 0) words += int'(llr_valid);
      drive(stimulus[n]);
      if (n % 5000 == 0) begin
        $display("tb: cycle %0d, %0d words, %0d errors", n, words, errors);
      end
    end
    $display("tb: vectors done, %0d words, %0d errors", words, errors);

    // run 256-QAM without credits until the overflow count saturates
    drive(96'd0);
    rst_core = 1'b1;
    @(negedge clk_core);
    rst_core = 1'b0;
    prof_word = 32'h0000_0003;
    prof_load = 1'b1;
    @(negedge clk_core);
    prof_load = 1'b0;
    last_overflows = 16'd0;
    for (int n = 0; n < SATURATE_CYCLES; n++) begin
      dm_valid = 1'b1;
      dm_sob = n % 256 == 0;
      dm_first = n == 0;
      dm_type = BLOCK_DATA;
      dm_scale = 8'(n / 256);
      dm_sym = {n[11:0], ~n[11:0], n[15:4], ~n[15:4]};
      @(negedge clk_core);
      if (llr_valid !== 1'b0 || sts_dm < last_overflows) begin
        errors++;
        if (errors <= 10) begin
          $display("tb: saturation cycle %0d: llr_valid %b, llr_overflows %0d after %0d", n, llr_valid, sts_dm, last_overflows);
        end
      end
      last_overflows = sts_dm;
    end
    if (sts_dm !== 16'hFFFF) begin
      errors++;
      $display("tb: llr_overflows %0d after %0d cycles without credit, expected 65535", sts_dm, SATURATE_CYCLES);
    end
    $display("tb: llr_overflows saturated at %0d", sts_dm);

    if (errors != 0) begin
      $fatal(1, "tb: FAIL with %0d errors", errors);
    end
    $display("tb: PASS");
    $finish;
  end

endmodule
