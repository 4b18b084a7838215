// Block descriptor FIFO
module descriptor_fifo #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       write,
  input  logic [WIDTH-1:0]           write_data,
  input  logic                       read,
  output logic [WIDTH-1:0]           read_data,
  output logic                       not_empty,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       overflow
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    write_ok;
  logic                    read_ok;

  assign not_empty = count != '0;
  assign write_ok = write && count != COUNT_BITS'(DEPTH);
  assign read_ok = read && not_empty;
  assign overflow = write && !write_ok;
  assign read_data = entries[read_pointer];

  // store the entries
  always_ff @(posedge clk) begin
    if (write_ok) begin
      entries[write_pointer] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_ok) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_ok) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write_ok && !read_ok) begin
        count <= count + 1'b1;
      end else if (read_ok && !write_ok) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
