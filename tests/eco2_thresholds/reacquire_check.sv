// Re-acquisition decision check
`timescale 1ps / 1ps
module reacquire_check (
  input logic clk_half,
  input logic rst_half,
  input logic refresh_done,
  input logic refresh_reacquire
);

  localparam int MAX_DECISIONS = 16;

  // load the model's decision of every pilot B refresh, the count first
  logic [31:0] expected [MAX_DECISIONS + 1];
  string       case_dir;
  int          decisions = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "reacquire: no +case=DIR given");
    end
    expected[0] = 32'hffffffff;
    $readmemh({case_dir, "/reacquire.hex"}, expected);
    if (expected[0] == 0 || expected[0] > MAX_DECISIONS) begin
      $fatal(1, "reacquire: %s/reacquire.hex gives no usable decision count", case_dir);
    end
  end

  // compare the flag at the end of each pilot B refresh
  always @(posedge clk_half) begin
    if (rst_half === 1'b0 && refresh_done === 1'b1) begin
      if (decisions >= expected[0]) begin
        $error("reacquire: decision %0d beyond the %0d expected", decisions, expected[0]);
        tb_frequency_path.errors++;
      end else if (refresh_reacquire !== expected[decisions + 1][0]) begin
        $error("reacquire: decision %0d is %b, model %0d", decisions, refresh_reacquire,
               expected[decisions + 1][0]);
        tb_frequency_path.errors++;
      end else begin
        $display("reacquire: decision %0d is %0d, as the model", decisions, refresh_reacquire);
      end
      decisions++;
    end
  end

  // count the decisions before the testbench gives its verdict
  initial begin
    wait (tb_frequency_path.stim_size > 0 && tb_frequency_path.cycle == tb_frequency_path.stim_size);
    if (decisions != expected[0]) begin
      $error("reacquire: %0d decisions seen, the model gives %0d", decisions, expected[0]);
      tb_frequency_path.errors++;
    end else begin
      $display("reacquire: %0d decisions, as many as the model gives", decisions);
    end
  end

endmodule

bind tb_frequency_path reacquire_check u_reacquire_check (
  .clk_half          (clk_half),
  .rst_half          (rst_half),
  .refresh_done      (refresh_done),
  .refresh_reacquire (refresh_reacquire)
);
