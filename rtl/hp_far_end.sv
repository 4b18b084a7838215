// Far-end profile choice
module hp_far_end (
  input  logic         clk_qtr,
  input  logic         rst_qtr,
  input  logic [7:0]   frame_snr,
  input  logic         frame_snr_toggle,
  input  logic [127:0] snr_thresholds,
  input  logic [7:0]   snr_hysteresis,
  output logic [3:0]   far_end,
  output logic [7:0]   snr_latest,
  output logic [7:0]   snr_min
);

  logic        toggle_seen;
  logic [7:0]  history [8];
  logic [7:0]  pair_min [4];
  logic [7:0]  quad_min [2];
  logic [7:0]  history_min;
  logic [15:0] reach;
  logic [15:0] reach_up;
  logic        up_found;
  logic [3:0]  up_index;
  logic [3:0]  down_index;
  logic [3:0]  next_choice;

  // take a new summary when the toggle moves
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      toggle_seen <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        history[i] <= 8'd0;
      end
    end else begin
      toggle_seen <= frame_snr_toggle;
      if (frame_snr_toggle != toggle_seen) begin
        history[0] <= frame_snr;
        for (int i = 1; i < 8; i++) begin
          history[i] <= history[i-1];
        end
      end
    end
  end

  assign snr_latest = history[0];

  // find the history minimum
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_min[i] = (history[2*i] < history[2*i+1]) ? history[2*i] : history[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      quad_min[i] = (pair_min[2*i] < pair_min[2*i+1]) ? pair_min[2*i] : pair_min[2*i+1];
    end
    history_min = (quad_min[0] < quad_min[1]) ? quad_min[0] : quad_min[1];
  end

  // The thresholds come from clk_core registers, so the comparisons are
  // timed as one core period.
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      snr_min <= 8'd0;
      reach <= 16'd0;
      reach_up <= 16'd0;
    end else begin
      snr_min <= history_min;
      for (int p = 0; p < 16; p++) begin
        reach[p] <= (snr_min >= snr_thresholds[8*p +: 8]);
        reach_up[p] <= ({1'b0, snr_min} >= {1'b0, snr_thresholds[8*p +: 8]} + {1'b0, snr_hysteresis});
      end
    end
  end

  // pick the highest profile reached
  always_comb begin
    up_found = 1'b0;
    up_index = 4'd0;
    down_index = 4'd0;
    for (int p = 0; p < 16; p++) begin
      if (reach_up[p]) begin
        up_found = 1'b1;
        up_index = 4'(p);
      end
      if (reach[p]) begin
        down_index = 4'(p);
      end
    end
    if (up_found && up_index > far_end) begin
      next_choice = up_index;
    end else if (reach[far_end]) begin
      next_choice = far_end;
    end else begin
      next_choice = down_index;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      far_end <= 4'd0;
    end else begin
      far_end <= next_choice;
    end
  end

endmodule
