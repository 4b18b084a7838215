// LLR output FIFO
module dm_fifo #(
  parameter int POINTER_BITS = 6,
  parameter int WIDTH = 81
) (
  input  logic             clk_core,
  input  logic             rst_core,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             filled,
  output logic [15:0]      overflows
);

  localparam int DEPTH = 1 << POINTER_BITS;

  // The rows are separate registers, each on its own gated clock, so that no
  // tool reads them as one memory with a single write clock.
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    full;
  logic                    accept;

  assign full = count == (POINTER_BITS + 1)'(DEPTH);
  assign accept = write && !full;
  assign filled = count != '0;
  assign read_data = storage[read_pointer];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clock;
    logic             row_enable;
    logic [WIDTH-1:0] row_data;

    assign row_enable = accept && write_pointer == POINTER_BITS'(row);

    // gate each row's clock, so a word costs no enable mux
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= write_data;
    end

    assign storage[row] = row_data;
  end

  // advance the pointers and the fill
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (accept && !read) begin
        count <= count + 1'b1;
      end else if (!accept && read) begin
        count <= count - 1'b1;
      end
    end
  end

  // count dropped words, saturating
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      overflows <= 16'd0;
    end else if (write && full && overflows != 16'hFFFF) begin
      overflows <= overflows + 16'd1;
    end
  end

endmodule
