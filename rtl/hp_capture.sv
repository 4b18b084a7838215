// Header capture
module hp_capture (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        qtr_phase,
  input  logic        hdr_valid,
  input  logic        hdr_first,
  input  logic        hdr_last,
  input  logic [3:0]  hdr_bits,
  output logic [15:0] header_fields,
  output logic        header_crc_ok,
  output logic        header_done
);

  logic        capturing;
  logic        take;
  logic [2:0]  field_beats;
  logic [15:0] crc;
  logic [15:0] crc_start;
  logic [15:0] crc_next;

  assign take = hdr_valid & (hdr_first | capturing);

  // track the header beats
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      capturing <= 1'b0;
      header_done <= 1'b0;
      field_beats <= 3'd4;
    end else begin
      if (take) begin
        capturing <= ~hdr_last;
      end
      if (take & hdr_last) begin
        header_done <= 1'b1;
      end else if (qtr_phase) begin
        header_done <= 1'b0;
      end
      if (take & hdr_first) begin
        field_beats <= 3'd1;
      end else if (take && field_beats != 3'd4) begin
        field_beats <= field_beats + 3'd1;
      end
    end
  end

  // keep the first four beats, which hold the profile index and sequence number
  always_ff @(posedge clk_core) begin
    if (take & hdr_first) begin
      header_fields[3:0] <= hdr_bits;
    end else if (take && field_beats != 3'd4) begin
      case (field_beats[1:0])
        2'd1: header_fields[7:4] <= hdr_bits;
        2'd2: header_fields[11:8] <= hdr_bits;
        default: header_fields[15:12] <= hdr_bits;
      endcase
    end
  end

  // run the CRC register over every beat
  assign crc_start = hdr_first ? 16'hFFFF : crc;

  hp_crc16 u_crc (
    .crc      (crc_start),
    .bits     (hdr_bits),
    .crc_next (crc_next)
  );

  always_ff @(posedge clk_core) begin
    if (take) begin
      crc <= crc_next;
    end
  end

  assign header_crc_ok = (crc == 16'h0000);

endmodule
