// Reset synchronizers
module fde_rst (
  input  logic clk_core,
  input  logic clk_half,
  input  logic clk_qtr,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  output logic rst_core,
  output logic rst_half,
  output logic rst_qtr,
  output logic rst_ring
);

  logic core_sync_n;
  logic ring_sync_n;

  // synchronize the inputs
  sync_2ff u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_sync_n)
  );

  sync_2ff u_ring_sync (
    .clk (clk_ring),
    .d   (rst_ring_n),
    .q   (ring_sync_n)
  );

  // register each domain's reset
  always_ff @(posedge clk_core) begin
    rst_core <= ~core_sync_n;
  end

  always_ff @(posedge clk_half) begin
    rst_half <= rst_core;
  end

  always_ff @(posedge clk_qtr) begin
    rst_qtr <= rst_core;
  end

  always_ff @(posedge clk_ring) begin
    rst_ring <= ~ring_sync_n;
  end

endmodule
