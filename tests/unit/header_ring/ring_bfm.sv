// Ring requester for the unit testbenches
module ring_bfm (
  input  logic       clk_ring,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  int         cycle;
  logic [7:0] out_bytes [$];
  int         out_cycles [$];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  // collect the output bytes with their cycle
  always @(posedge clk_ring) begin
    cycle = cycle + 1;
    if (ring_out_valid === 1'b1) begin
      out_bytes.push_back(ring_out_data);
      out_cycles.push_back(cycle);
    end
  end

  function automatic logic [63:0] packet(input bit write, input bit broadcast, input int hop,
                                         input logic [15:0] address, input logic [31:0] data);
    return {write, broadcast, 6'(hop), address, data, 8'h00};
  endfunction

  // send length bytes of a packet; first is the cycle that samples byte 0
  task automatic send(input logic [63:0] request, input int length, output int first);
    @(negedge clk_ring);
    first = cycle + 1;
    for (int i = 0; i < length; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = (i < 8) ? request[63-8*i -: 8] : 8'(8'hA0 + i);
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  function automatic void clear();
    out_bytes.delete();
    out_cycles.delete();
  endfunction

  // return the 8 bytes that left from cycle first+6 on, and whether they did
  function automatic bit collect(input int first, output logic [63:0] answer);
    int start;
    answer = 64'd0;
    start = -1;
    foreach (out_cycles[i]) begin
      if (out_cycles[i] == first + 6) begin
        start = i;
      end
    end
    if (start < 0 || start + 8 > out_bytes.size()) begin
      return 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      if (out_cycles[start+i] != first + 6 + i) begin
        return 1'b0;
      end
      answer[63-8*i -: 8] = out_bytes[start+i];
    end
    return 1'b1;
  endfunction

  // send a whole packet, wait for it to pass and leave 4 idle cycles
  task automatic transfer(input logic [63:0] request, output logic [63:0] answer, output bit seen);
    int first;
    clear();
    send(request, 8, first);
    repeat (12) @(negedge clk_ring);
    seen = collect(first, answer);
  endtask

endmodule
