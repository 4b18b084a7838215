// Header CRC, one beat
module hp_crc16 (
  input  logic [15:0] crc,
  input  logic [3:0]  bits,
  output logic [15:0] crc_next
);

  logic [15:0] state;
  logic        feedback;

  // shift in the beat's four bits, bit 0 first
  always_comb begin
    state = crc;
    for (int i = 0; i < 4; i++) begin
      feedback = bits[i] ^ state[15];
      state = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    crc_next = state;
  end

endmodule
