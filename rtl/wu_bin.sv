// Weight unit bin pipeline
module wu_bin (
  input  logic        clk,
  input  logic [23:0] bin,
  input  logic [9:0]  rotation,
  input  logic        first,
  input  logic [1:0]  smooth,
  input  logic [7:0]  snr_init,
  input  logic [33:0] est_old,
  input  logic [63:0] hist_old,
  output logic [33:0] est_new,
  output logic [63:0] hist_new,
  output logic [7:0]  snr_mean,
  output logic [31:0] weight
);

  // give |a - b| and |a + b|
  function automatic logic [12:0] apart(input logic signed [11:0] a, input logic signed [11:0] b);
    logic signed [12:0] difference;
    difference = 13'(a) - 13'(b);
    return difference[12] ? 13'(-difference) : 13'(difference);
  endfunction

  function automatic logic [12:0] across(input logic signed [11:0] a, input logic signed [11:0] b);
    logic signed [12:0] sum;
    sum = 13'(a) + 13'(b);
    return sum[12] ? 13'(-sum) : 13'(sum);
  endfunction

  // take the bin and its rotation
  logic signed [11:0] yi;
  logic signed [11:0] yq;
  logic signed [11:0] rot_cos;
  logic signed [11:0] rot_sin;
  logic               first1;

  always_ff @(posedge clk) begin
    yi <= bin[11:0];
    yq <= bin[23:12];
    first1 <= first;
  end

  sincos_rom u_rom (
    .clk   (clk),
    .index (rotation),
    .cos   (rot_cos),
    .sin   (rot_sin)
  );

  // rotate the pilot observation
  logic signed [23:0] prod_ic;
  logic signed [23:0] prod_qs;
  logic signed [23:0] prod_is;
  logic signed [23:0] prod_qc;
  logic signed [24:0] rot_re;
  logic signed [24:0] rot_im;
  logic               first2;

  assign prod_ic = yi * rot_cos;
  assign prod_qs = yq * rot_sin;
  assign prod_is = yi * rot_sin;
  assign prod_qc = yq * rot_cos;

  // register the stored estimate beside its macro
  logic [33:0] est2;

  always_ff @(posedge clk) begin
    rot_re <= prod_ic - prod_qs;
    rot_im <= prod_is + prod_qc;
    first2 <= first1;
    est2 <= est_old;
  end

  // scale the observation and take its deviation
  logic signed [24:0] round_re;
  logic signed [24:0] round_im;
  logic signed [19:0] scaled_re;
  logic signed [19:0] scaled_im;
  logic signed [16:0] clip_re;
  logic signed [16:0] clip_im;
  logic signed [16:0] obs_re;
  logic signed [16:0] obs_im;
  logic signed [16:0] old_re;
  logic signed [16:0] old_im;
  logic signed [17:0] dev_re;
  logic signed [17:0] dev_im;

  // Clip symmetrically, so that a quarter turn of the observation cannot overflow.
  assign round_re = rot_re + 25'sd16;
  assign round_im = rot_im + 25'sd16;
  assign scaled_re = round_re >>> 5;
  assign scaled_im = round_im >>> 5;
  assign clip_re = (scaled_re > 20'sd65535) ? 17'sd65535 : (scaled_re < -20'sd65535) ? -17'sd65535 : scaled_re[16:0];
  assign clip_im = (scaled_im > 20'sd65535) ? 17'sd65535 : (scaled_im < -20'sd65535) ? -17'sd65535 : scaled_im[16:0];
  assign old_re = est2[16:0];
  assign old_im = est2[33:17];

  // measure the coarse L1 distance of each quarter turn from the estimate
  logic signed [11:0] coarse_re;
  logic signed [11:0] coarse_im;
  logic signed [11:0] coarse_old_re;
  logic signed [11:0] coarse_old_im;
  logic [13:0]        distance [4];
  logic [1:0]         quadrant;

  assign coarse_re = rot_re[24:13];
  assign coarse_im = rot_im[24:13];
  assign coarse_old_re = 12'(old_re >>> 8);
  assign coarse_old_im = 12'(old_im >>> 8);
  assign distance[0] = apart(coarse_re, coarse_old_re) + apart(coarse_im, coarse_old_im);
  assign distance[1] = apart(coarse_im, coarse_old_re) + across(coarse_re, coarse_old_im);
  assign distance[2] = across(coarse_re, coarse_old_re) + across(coarse_im, coarse_old_im);
  assign distance[3] = across(coarse_im, coarse_old_re) + apart(coarse_re, coarse_old_im);

  // take the nearest turn, the lowest on a tie
  always_comb begin
    if (first2) begin
      quadrant = 2'd0;
    end else if (distance[0] <= distance[1] && distance[0] <= distance[2] && distance[0] <= distance[3]) begin
      quadrant = 2'd0;
    end else if (distance[1] <= distance[2] && distance[1] <= distance[3]) begin
      quadrant = 2'd1;
    end else if (distance[2] <= distance[3]) begin
      quadrant = 2'd2;
    end else begin
      quadrant = 2'd3;
    end
  end

  // turn the observation by minus the quadrant and take its deviation
  always_comb begin
    case (quadrant)
      2'd0: begin
        obs_re = clip_re;
        obs_im = clip_im;
      end
      2'd1: begin
        obs_re = clip_im;
        obs_im = -clip_re;
      end
      2'd2: begin
        obs_re = -clip_re;
        obs_im = -clip_im;
      end
      default: begin
        obs_re = -clip_im;
        obs_im = clip_re;
      end
    endcase
  end

  assign dev_re = obs_re - old_re;
  assign dev_im = obs_im - old_im;

  logic signed [16:0] obs3_re;
  logic signed [16:0] obs3_im;
  logic signed [16:0] old3_re;
  logic signed [16:0] old3_im;
  logic signed [17:0] dev3_re;
  logic signed [17:0] dev3_im;
  logic               first3;

  always_ff @(posedge clk) begin
    obs3_re <= obs_re;
    obs3_im <= obs_im;
    old3_re <= old_re;
    old3_im <= old_im;
    dev3_re <= dev_re;
    dev3_im <= dev_im;
    first3 <= first2;
  end

  // smooth the estimate and square the deviation
  logic signed [18:0] dev3w_re;
  logic signed [18:0] dev3w_im;
  logic signed [18:0] step_re;
  logic signed [18:0] step_im;
  logic signed [18:0] smooth_re;
  logic signed [18:0] smooth_im;
  logic signed [35:0] dev_sq_re;
  logic signed [35:0] dev_sq_im;
  logic [34:0]        dev_power;

  assign dev3w_re = dev3_re;
  assign dev3w_im = dev3_im;

  always_comb begin
    case (smooth)
      2'd0: begin
        step_re = dev3w_re;
        step_im = dev3w_im;
      end
      2'd1: begin
        step_re = (dev3w_re + 19'sd1) >>> 1;
        step_im = (dev3w_im + 19'sd1) >>> 1;
      end
      2'd2: begin
        step_re = (dev3w_re + 19'sd2) >>> 2;
        step_im = (dev3w_im + 19'sd2) >>> 2;
      end
      default: begin
        step_re = (dev3w_re + 19'sd4) >>> 3;
        step_im = (dev3w_im + 19'sd4) >>> 3;
      end
    endcase
  end

  assign smooth_re = old3_re + step_re;
  assign smooth_im = old3_im + step_im;
  assign dev_sq_re = dev3_re * dev3_re;
  assign dev_sq_im = dev3_im * dev3_im;
  assign dev_power = 35'(dev_sq_re) + 35'(dev_sq_im);

  logic signed [16:0] est4_re;
  logic signed [16:0] est4_im;
  logic [34:0]        dev4_power;
  logic               first4;

  always_ff @(posedge clk) begin
    est4_re <= first3 ? obs3_re : smooth_re[16:0];
    est4_im <= first3 ? obs3_im : smooth_im[16:0];
    dev4_power <= dev_power;
    first4 <= first3;
  end

  assign est_new = {est4_im, est4_re};

  // square the estimate and take the deviation's log
  logic signed [33:0] est_sq_re;
  logic signed [33:0] est_sq_im;
  logic [33:0]        power;
  logic [9:0]         dev_log;

  assign est_sq_re = est4_re * est4_re;
  assign est_sq_im = est4_im * est4_im;
  assign power = est_sq_re + est_sq_im;

  wu_log2 #(.WIDTH(35)) u_dev_log (
    .value  (dev4_power),
    .result (dev_log)
  );

  logic [33:0] est5;
  logic [33:0] power5;
  logic [9:0]  dev5_log;
  logic [63:0] hist5;
  logic        first5;

  always_ff @(posedge clk) begin
    est5 <= est_new;
    power5 <= power;
    dev5_log <= dev_log;
    hist5 <= hist_old;
    first5 <= first4;
  end

  // shift the bin's SNR into its history
  logic [9:0]         power_log;
  logic signed [10:0] snr_diff;
  logic [7:0]         snr;

  wu_log2 #(.WIDTH(34)) u_power_log (
    .value  (power5),
    .result (power_log)
  );

  assign snr_diff = $signed({1'b0, power_log}) - $signed({1'b0, dev5_log});
  assign snr = (snr_diff < 11'sd0) ? 8'd0 : (snr_diff > 11'sd255) ? 8'd255 : snr_diff[7:0];

  logic [33:0] est6;
  logic [33:0] power6;

  always_ff @(posedge clk) begin
    est6 <= est5;
    power6 <= power5;
    hist_new <= first5 ? {8{snr_init}} : {hist5[55:0], snr};
  end

  // average the history over eight frames
  logic [10:0] hist_sum;

  always_comb begin
    hist_sum = '0;
    for (int i = 0; i < 8; i++) begin
      hist_sum = hist_sum + 11'(hist_new[8*i +: 8]);
    end
  end

  logic [33:0] est7;
  logic [33:0] power7;

  always_ff @(posedge clk) begin
    est7 <= est6;
    power7 <= power6;
    snr_mean <= hist_sum[10:3];
  end

  // derive the noise and the MMSE denominator
  logic [3:0]  octaves;
  logic [3:0]  fraction;
  logic [5:0]  factor;
  logic [39:0] scaled_power;
  logic [33:0] noise;
  logic [34:0] denominator;

  assign octaves = snr_mean[7:4];
  assign fraction = snr_mean[3:0];
  assign factor = 6'd32 - 6'(fraction);
  assign scaled_power = power7 * factor;
  assign noise = 34'(scaled_power >> ({1'b0, octaves} + 5'd5));
  assign denominator = power7 + noise;

  logic [33:0] est8;
  logic [34:0] denominator8;

  always_ff @(posedge clk) begin
    est8 <= est7;
    denominator8 <= (denominator == '0) ? 35'd1 : denominator;
  end

  // normalise the denominator to 12 bits
  logic [5:0]  lead;
  logic [45:0] aligned;

  always_comb begin
    lead = '0;
    for (int i = 0; i < 35; i++) begin
      if (denominator8[i]) begin
        lead = 6'(i);
      end
    end
  end

  assign aligned = {denominator8, 11'd0} >> lead;

  logic [33:0] est9;
  logic [5:0]  lead9;
  logic [11:0] mantissa9;

  always_ff @(posedge clk) begin
    est9 <= est8;
    lead9 <= lead;
    mantissa9 <= aligned[11:0];
  end

  // take the reciprocal in five stages
  logic [12:0] recip;

  wu_reciprocal u_recip (
    .clk      (clk),
    .mantissa (mantissa9),
    .quotient (recip)
  );

  logic [33:0] est_delay [5];
  logic [5:0]  lead_delay [5];

  always_ff @(posedge clk) begin
    est_delay[0] <= est9;
    lead_delay[0] <= lead9;
    for (int i = 1; i < 5; i++) begin
      est_delay[i] <= est_delay[i-1];
      lead_delay[i] <= lead_delay[i-1];
    end
  end

  // multiply the conjugate estimate by the reciprocal
  logic signed [16:0] est14_re;
  logic signed [17:0] est14_conj;
  logic signed [13:0] recip_signed;
  logic signed [30:0] prod_re;
  logic signed [30:0] prod_im;

  assign est14_re = est_delay[4][16:0];
  assign est14_conj = -$signed({est_delay[4][33], est_delay[4][33:17]});
  assign recip_signed = {1'b0, recip};
  assign prod_re = est14_re * recip_signed;
  assign prod_im = est14_conj * recip_signed;

  logic signed [30:0] prod15_re;
  logic signed [30:0] prod15_im;
  logic [5:0]         lead15;

  always_ff @(posedge clk) begin
    prod15_re <= prod_re;
    prod15_im <= prod_im;
    lead15 <= lead_delay[4];
  end

  // scale by the leading one, round and saturate
  logic signed [43:0] wide_re;
  logic signed [43:0] wide_im;
  logic signed [43:0] half;
  logic signed [43:0] shifted_re;
  logic signed [43:0] shifted_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;

  assign half = (lead15 == 6'd0) ? 44'sd0 : (44'sd1 <<< (lead15 - 6'd1));
  assign wide_re = ($signed({{13{prod15_re[30]}}, prod15_re}) <<< 13) + half;
  assign wide_im = ($signed({{13{prod15_im[30]}}, prod15_im}) <<< 13) + half;
  assign shifted_re = wide_re >>> lead15;
  assign shifted_im = wide_im >>> lead15;
  assign weight_re = (shifted_re > 44'sd32767) ? 16'sd32767 : (shifted_re < -44'sd32768) ? -16'sd32768 : shifted_re[15:0];
  assign weight_im = (shifted_im > 44'sd32767) ? 16'sd32767 : (shifted_im < -44'sd32768) ? -16'sd32768 : shifted_im[15:0];

  always_ff @(posedge clk) begin
    weight <= {weight_im, weight_re};
  end

endmodule
