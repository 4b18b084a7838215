// Header check and profile report
module hp_decode (
  input  logic        clk_qtr,
  input  logic        rst_qtr,
  input  logic        header_done,
  input  logic        header_crc_ok,
  input  logic [15:0] header_fields,
  input  logic [3:0]  far_end,
  output logic        check_valid,
  output logic        check_crc_ok,
  output logic [3:0]  check_profile,
  output logic        prof_valid,
  output logic [15:0] prof_data,
  output logic [3:0]  hp_profile,
  output logic        hp_crc_ok,
  output logic [11:0] hp_sequence,
  output logic [15:0] hp_good_headers,
  output logic [15:0] hp_crc_errors
);

  logic [11:0] check_sequence;
  logic [3:0]  report_profile;

  // The capture registers can change one core cycle before this edge, so
  // these registers are timed as one core period from them.
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      check_valid <= 1'b0;
      check_crc_ok <= 1'b0;
      check_profile <= 4'd0;
      check_sequence <= 12'd0;
    end else begin
      check_valid <= header_done;
      if (header_done) begin
        check_crc_ok <= header_crc_ok;
        check_profile <= header_fields[3:0];
        check_sequence <= header_fields[15:4];
      end
    end
  end

  assign report_profile = check_crc_ok ? check_profile : hp_profile;

  // update the profile in effect and the counters
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      hp_profile <= 4'd0;
      hp_crc_ok <= 1'b0;
      hp_sequence <= 12'd0;
      hp_good_headers <= 16'd0;
      hp_crc_errors <= 16'd0;
    end else if (check_valid) begin
      hp_crc_ok <= check_crc_ok;
      if (check_crc_ok) begin
        hp_profile <= check_profile;
        hp_sequence <= check_sequence;
        hp_good_headers <= hp_good_headers + 16'd1;
      end else if (hp_crc_errors != 16'hFFFF) begin
        hp_crc_errors <= hp_crc_errors + 16'd1;
      end
    end
  end

  // send the report
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      prof_valid <= 1'b0;
      prof_data <= 16'd0;
    end else begin
      prof_valid <= check_valid;
      if (check_valid) begin
        prof_data <= {check_sequence[6:0], check_crc_ok, far_end, report_profile};
      end
    end
  end

endmodule
