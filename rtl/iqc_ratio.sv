// Ratio estimator: common gain, per-tone image ratio and its mean over the used tones.
module iqc_ratio #(
  parameter int LANES = iqc_pkg::LANES
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst,
  input  logic        clear,
  input  logic        start,
  input  logic [95:0] mask,
  output logic        s_ce,
  output logic [6:0]  s_addr,
  input  logic [63:0] s_rdata,
  output logic        c_ce,
  output logic [7:0]  c_addr,
  input  logic [63:0] c_rdata,
  output logic [31:0] estimate,
  output logic [6:0]  tones,
  output logic        done,
  output logic        no_tone,
  output logic        gain_range,
  output logic        busy
);

  typedef enum logic [3:0] {
    IDLE,
    GAIN,           // gain pass over the used tones
    GAIN_NORM,      // gain sums normalized
    GAIN_DIVIDE,    // phi and the inverse gain through lane 0
    GAIN_SCALE,     // inverse gain normalized
    SHIFTS,         // operands of the ratio pass
    RATIO,          // ratio pass over the used tones
    MEAN_DIVIDE     // mean through lane 0
  } state_t;

  // HELPERS
  function automatic logic [5:0] h_shift_of(input logic [14:0] magnitude);
    logic [5:0] shift;
    shift = 6'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (magnitude[bit_index]) begin
        shift = 6'(14 - bit_index);
      end
    end
    return shift;
  endfunction

  function automatic logic signed [15:0] round_to_16(input logic signed [20:0] value);
    logic signed [21:0] rounded;
    rounded = (22'(value) + 22'sd1) >>> 1;
    if (rounded > 22'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -22'sd32768) begin
      return -16'sd32768;
    end
    return 16'(rounded);
  endfunction

  function automatic logic signed [21:0] quarter_22(input logic signed [43:0] value);
    logic signed [43:0] quarter;
    quarter = value >>> 2;
    if (quarter > 44'sd2097151) begin
      return 22'sd2097151;
    end else if (quarter < -44'sd2097152) begin
      return -22'sd2097152;
    end
    return 22'(quarter);
  endfunction

  function automatic logic signed [17:0] clip_18(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return 18'sd131071;
    end else if (value < -21'sd131072) begin
      return -18'sd131072;
    end
    return 18'(value);
  endfunction

  // CONTROL
  state_t state;
  logic pass_start;                    // restarts lanes and fetch, one cycle
  logic gain_mode;
  logic [1:0] inject_step;             // divisions taken by lane 0
  logic result_step;                   // first division returned
  logic lanes_busy;
  logic fetch_idle;
  logic gain_norm_done;
  logic scale_norm_done;

  // LANE CONNECTIONS
  logic [LANES-1:0] load_r_re;
  logic [LANES-1:0] load_r_im;
  logic [LANES-1:0] load_r_sum;
  logic [LANES-1:0] load_p;
  logic [LANES-1:0] load_hm;
  logic [LANES-1:0] load_a;
  logic [LANES-1:0] load_done;
  logic signed [20:0] data_r_re;
  logic signed [20:0] data_r_im;
  logic signed [21:0] data_r_sum;
  logic signed [17:0] data_p_re;
  logic signed [17:0] data_p_im;
  logic signed [15:0] data_hm_re;
  logic signed [17:0] data_hm_dif;
  logic signed [17:0] data_hm_nsum;
  logic signed [19:0] data_a_re;
  logic signed [19:0] data_a_im;
  logic signed [20:0] data_a_sum;
  logic signed [41:0] lane_product [LANES];
  logic signed [20:0] lane_rho_re [LANES];
  logic signed [20:0] lane_rho_im [LANES];
  logic [LANES-1:0] lane_gain_re;
  logic [LANES-1:0] lane_gain_im;
  logic [LANES-1:0] lane_gain_power;
  logic [LANES-1:0] lane_accumulate;
  logic [LANES-1:0] lane_count;
  logic [LANES-1:0] lane_special;
  logic [LANES-1:0] lane_inject_taken;
  logic [LANES-1:0] lane_busy;
  logic inject_valid;
  logic signed [21:0] inject_n_re;
  logic signed [21:0] inject_n_im;
  logic signed [35:0] inject_d_re;
  logic signed [35:0] inject_d_im;

  // PACKET VALUES
  logic signed [43:0] sum_re;          // gain sums, then ratio sums
  logic signed [43:0] sum_im;
  logic [39:0] power;                  // sum |P|^2
  logic [6:0] tone_count;
  logic [5:0] gain_shift;
  logic [5:0] power_shift;
  logic [5:0] h_shift;
  logic signed [20:0] inverse_re;      // DG / NG, then normalized
  logic signed [20:0] inverse_im;
  logic [5:0] inverse_shift;
  logic signed [17:0] phi_re;
  logic signed [17:0] phi_im;
  logic signed [18:0] phi_sum;
  logic signed [18:0] phi_dif;
  logic signed [18:0] phi_twice_im;
  logic signed [16:0] q_re;
  logic signed [17:0] q_sum;
  logic signed [17:0] q_dif;
  logic signed [5:0] r_shift;
  logic [14:0] magnitude;
  logic gain_outside;                  // |g| outside the window, formed in SHIFTS

  assign lanes_busy = |lane_busy;

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state <= IDLE;
      pass_start <= 1'b0;
      gain_mode <= 1'b0;
      inject_step <= '0;
      result_step <= 1'b0;
      done <= 1'b0;
      no_tone <= 1'b0;
      gain_range <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      done <= 1'b0;
      no_tone <= 1'b0;
      gain_range <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= GAIN;
            gain_mode <= 1'b1;
            pass_start <= 1'b1;
          end
        end
        GAIN: begin
          if (!pass_start && fetch_idle && !lanes_busy) begin
            state <= GAIN_NORM;
          end
        end
        GAIN_NORM: begin
          if (gain_norm_done) begin
            state <= GAIN_DIVIDE;
            gain_mode <= 1'b0;
            pass_start <= 1'b1;
            inject_step <= '0;
            result_step <= 1'b0;
          end
        end
        GAIN_DIVIDE: begin
          if (lane_inject_taken[0]) begin
            inject_step <= inject_step + 2'd1;
          end
          if (lane_special[0]) begin
            result_step <= 1'b1;
            if (result_step) begin
              state <= GAIN_SCALE;
            end
          end
        end
        GAIN_SCALE: begin
          if (scale_norm_done) begin
            state <= SHIFTS;
          end
        end
        SHIFTS: begin
          state <= RATIO;
          pass_start <= 1'b1;
        end
        RATIO: begin
          if (!pass_start && fetch_idle && !lanes_busy) begin
            if (tone_count == '0) begin
              state <= IDLE;
              done <= 1'b1;
              no_tone <= 1'b1;
            end else begin
              state <= MEAN_DIVIDE;
              inject_step <= '0;
            end
          end
        end
        MEAN_DIVIDE: begin
          if (lane_inject_taken[0]) begin
            inject_step <= 2'd1;
          end
          if (lane_special[0]) begin
            state <= IDLE;
            done <= 1'b1;
            gain_range <= gain_outside;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // SUMS OVER THE LANES
  // The lanes' frames are staggered, so that no two lanes hand over the
  // same sum in one cycle.
  logic signed [41:0] term_re;
  logic signed [41:0] term_im;
  logic signed [41:0] term_power;
  logic add_re;
  logic add_im;
  logic add_power;
  logic add_count;

  always_comb begin
    term_re = '0;
    term_im = '0;
    term_power = '0;
    add_re = 1'b0;
    add_im = 1'b0;
    add_power = 1'b0;
    add_count = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_gain_re[lane]) begin
        term_re = lane_product[lane];
        add_re = 1'b1;
      end
      if (lane_gain_im[lane]) begin
        term_im = lane_product[lane];
        add_im = 1'b1;
      end
      if (lane_gain_power[lane]) begin
        term_power = lane_product[lane];
        add_power = 1'b1;
      end
      if (lane_accumulate[lane]) begin
        term_re = 42'(lane_rho_re[lane]);
        term_im = 42'(lane_rho_im[lane]);
        add_re = 1'b1;
        add_im = 1'b1;
      end
      if (lane_count[lane]) begin
        add_count = 1'b1;
      end
    end
  end

  // NORMALIZATION
  // The sums shift left by 8 or by 1 a cycle until their sign bits are
  // used, which gives the same result as a leading-zero count.
  logic gain_by_8;
  logic gain_by_1;
  logic power_by_8;
  logic power_by_1;

  assign gain_by_8 = gain_shift <= 6'd35
                     && (sum_re[43:35] == '0 || sum_re[43:35] == '1)
                     && (sum_im[43:35] == '0 || sum_im[43:35] == '1);
  assign gain_by_1 = gain_shift <= 6'd42
                     && sum_re[43] == sum_re[42] && sum_im[43] == sum_im[42];
  assign power_by_8 = power_shift <= 6'd31 && power[39:32] == '0;
  assign power_by_1 = power_shift <= 6'd38 && !power[39];
  assign gain_norm_done = state == GAIN_NORM && !gain_by_8 && !gain_by_1 && !power_by_8 && !power_by_1;

  always_ff @(posedge clk) begin
    if (pass_start && state != GAIN_DIVIDE) begin
      sum_re <= '0;
      sum_im <= '0;
      power <= '0;
      tone_count <= '0;
      gain_shift <= '0;
      power_shift <= '0;
    end else if (state == GAIN_NORM) begin
      if (gain_by_8) begin
        sum_re <= sum_re <<< 8;
        sum_im <= sum_im <<< 8;
        gain_shift <= gain_shift + 6'd8;
      end else if (gain_by_1) begin
        sum_re <= sum_re <<< 1;
        sum_im <= sum_im <<< 1;
        gain_shift <= gain_shift + 6'd1;
      end
      if (power_by_8) begin
        power <= power << 8;
        power_shift <= power_shift + 6'd8;
      end else if (power_by_1) begin
        power <= power << 1;
        power_shift <= power_shift + 6'd1;
      end
    end else begin
      if (add_re) begin
        sum_re <= sum_re + 44'(term_re);
      end
      if (add_im) begin
        sum_im <= sum_im + 44'(term_im);
      end
      if (add_power) begin
        power <= power + 40'(term_power);
      end
      if (add_count) begin
        tone_count <= tone_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == GAIN_NORM) begin
      h_shift <= h_shift_of(magnitude);
    end
  end

  // DIVISIONS THROUGH LANE 0
  // phi = conj(NG) / NG and DG / NG share the denominator NG << 12, and
  // the mean is the ratio sum over the tone count.
  logic signed [17:0] gain_top_re;
  logic signed [17:0] gain_top_im;

  assign gain_top_re = sum_re[43:26];
  assign gain_top_im = sum_im[43:26];

  always_comb begin
    inject_valid = 1'b0;
    inject_n_re = '0;
    inject_n_im = '0;
    inject_d_re = 36'(gain_top_re) <<< 12;
    inject_d_im = 36'(gain_top_im) <<< 12;
    if (state == GAIN_DIVIDE) begin
      inject_valid = inject_step != 2'd2;
      if (inject_step == 2'd0) begin
        inject_n_re = 22'(gain_top_re);
        inject_n_im = -22'(gain_top_im);
      end else begin
        inject_n_re = 22'(power[39:22]);
      end
    end else if (state == MEAN_DIVIDE) begin
      inject_valid = inject_step == 2'd0;
      inject_n_re = quarter_22(sum_re);
      inject_n_im = quarter_22(sum_im);
      inject_d_re = 36'(tone_count) << 26;
      inject_d_im = '0;
    end
  end

  // INVERSE GAIN AND PHI
  logic inverse_by_8;
  logic inverse_by_1;
  logic signed [16:0] inverse_top_re;
  logic signed [16:0] inverse_top_im;

  assign inverse_top_re = inverse_re[20:4];
  assign inverse_top_im = inverse_im[20:4];

  assign inverse_by_8 = inverse_shift <= 6'd12
                        && (inverse_re[20:12] == '0 || inverse_re[20:12] == '1)
                        && (inverse_im[20:12] == '0 || inverse_im[20:12] == '1);
  assign inverse_by_1 = inverse_shift <= 6'd19
                        && inverse_re[20] == inverse_re[19] && inverse_im[20] == inverse_im[19];
  assign scale_norm_done = state == GAIN_SCALE && !inverse_by_8 && !inverse_by_1;

  always_ff @(posedge clk) begin
    if (state == GAIN_DIVIDE && lane_special[0]) begin
      if (!result_step) begin
        phi_re <= clip_18(lane_rho_re[0]);
        phi_im <= clip_18(lane_rho_im[0]);
      end else begin
        inverse_re <= lane_rho_re[0];
        inverse_im <= lane_rho_im[0];
        inverse_shift <= '0;
      end
    end
    if (state == GAIN_SCALE) begin
      if (inverse_by_8) begin
        inverse_re <= inverse_re <<< 8;
        inverse_im <= inverse_im <<< 8;
        inverse_shift <= inverse_shift + 6'd8;
      end else if (inverse_by_1) begin
        inverse_re <= inverse_re <<< 1;
        inverse_im <= inverse_im <<< 1;
        inverse_shift <= inverse_shift + 6'd1;
      end
      phi_sum <= 19'(phi_re) + 19'(phi_im);
      phi_dif <= 19'(phi_im) - 19'(phi_re);
      phi_twice_im <= 19'(phi_im) <<< 1;
    end
    if (state == SHIFTS) begin
      q_re <= inverse_top_re;
      q_sum <= 18'(inverse_top_re) + 18'(inverse_top_im);
      q_dif <= 18'(inverse_top_im) - 18'(inverse_top_re);
    end
  end

  // GAIN WINDOW
  // |g| = |NG| / DG is about 3.68 without carrier offset. Outside 3.0 to 4.5
  // the chain drops the estimate, which catches the LTF sum cancelling near
  // 156 kHz and the STF average near 250 kHz. The terms are registered once
  // while lane 0 divides, because the sums and shifts hold still from
  // GAIN_NORM until the ratio pass clears them.
  logic [5:0] window_re;
  logic [5:0] window_im;
  logic signed [6:0] window_exponent;
  logic [6:0] window_magnitude;        // max + 3/8 min of the top bits of n
  logic [1:0] window_shift;            // 2 - (gain_shift - power_shift)
  logic window_exponent_ok;
  logic [8:0] window_scaled;
  logic [5:0] window_d;
  logic [6:0] window_low;
  logic [7:0] window_high;

  assign window_re = gain_top_re[16:11] ^ {6{gain_top_re[17]}};
  assign window_im = gain_top_im[16:11] ^ {6{gain_top_im[17]}};
  assign window_exponent = 7'(gain_shift) - 7'(power_shift);

  always_ff @(posedge clk) begin
    if (window_re >= window_im) begin
      window_magnitude <= 7'(window_re) + 7'(window_im[5:2]) + 7'(window_im[5:3]);
    end else begin
      window_magnitude <= 7'(window_im) + 7'(window_re[5:2]) + 7'(window_re[5:3]);
    end
    window_exponent_ok <= window_exponent >= 7'sd0 && window_exponent <= 7'sd2;
    window_shift <= 2'd2 - window_exponent[1:0];
  end

  assign window_scaled = 9'(window_magnitude) << window_shift;
  assign window_d = power[39:34];
  assign window_low = 7'(window_d) + 7'(window_d[5:1]);
  assign window_high = {1'b0, window_d, 1'b0} + 8'(window_d[5:2]);

  always_ff @(posedge clk) begin
    if (state == SHIFTS) begin
      gain_outside <= !window_exponent_ok || window_scaled < 9'(window_low)
                      || window_scaled > 9'(window_high);
    end
  end

  // R SHIFT
  // R is scaled by 2^(h_shift + gain_shift - power_shift - inverse_shift + 2),
  // clipped to +-20, beyond which every R saturates or vanishes alike.
  logic signed [8:0] r_shift_full;

  assign r_shift_full = 9'(h_shift) + 9'(gain_shift) - 9'(power_shift) - 9'(inverse_shift) + 9'sd2;

  always_ff @(posedge clk) begin
    if (state == SHIFTS) begin
      if (r_shift_full > 9'sd20) begin
        r_shift <= 6'sd20;
      end else if (r_shift_full < -9'sd20) begin
        r_shift <= -6'sd20;
      end else begin
        r_shift <= 6'(r_shift_full);
      end
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (rst) begin
      estimate <= '0;
      tones <= '0;
    end else if (!clear && state == RATIO && !pass_start && fetch_idle && !lanes_busy && tone_count == '0) begin
      tones <= '0;
    end else if (!clear && state == MEAN_DIVIDE && lane_special[0]) begin
      estimate <= {round_to_16(lane_rho_re[0]), round_to_16(lane_rho_im[0])};
      tones <= tone_count;
    end
  end

  // FETCH
  iqc_ratio_fetch #(
    .LANES(LANES)
  ) u_fetch (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .start(pass_start && state != GAIN_DIVIDE),
    .gain_mode(gain_mode),
    .mask(mask),
    .s_ce(s_ce),
    .s_addr(s_addr),
    .s_rdata(s_rdata),
    .c_ce(c_ce),
    .c_addr(c_addr),
    .c_rdata(c_rdata),
    .h_shift(h_shift[3:0]),
    .r_shift(r_shift),
    .phi_sum(phi_sum),
    .phi_dif(phi_dif),
    .phi_twice_im(phi_twice_im),
    .load_r_re(load_r_re),
    .load_r_im(load_r_im),
    .load_r_sum(load_r_sum),
    .load_p(load_p),
    .load_hm(load_hm),
    .load_a(load_a),
    .load_done(load_done),
    .data_r_re(data_r_re),
    .data_r_im(data_r_im),
    .data_r_sum(data_r_sum),
    .data_p_re(data_p_re),
    .data_p_im(data_p_im),
    .data_hm_re(data_hm_re),
    .data_hm_dif(data_hm_dif),
    .data_hm_nsum(data_hm_nsum),
    .data_a_re(data_a_re),
    .data_a_im(data_a_im),
    .data_a_sum(data_a_sum),
    .magnitude(magnitude),
    .idle(fetch_idle)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    iqc_ratio_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .test_enable(test_enable),
      .rst(rst),
      .clear(clear),
      .restart(pass_start),
      .gain_mode(gain_mode),
      .load_r_re(load_r_re[lane]),
      .load_r_im(load_r_im[lane]),
      .load_r_sum(load_r_sum[lane]),
      .load_p(load_p[lane]),
      .load_hm(load_hm[lane]),
      .load_a(load_a[lane]),
      .load_done(load_done[lane]),
      .data_r_re(data_r_re),
      .data_r_im(data_r_im),
      .data_r_sum(data_r_sum),
      .data_p_re(data_p_re),
      .data_p_im(data_p_im),
      .data_hm_re(data_hm_re),
      .data_hm_dif(data_hm_dif),
      .data_hm_nsum(data_hm_nsum),
      .data_a_re(data_a_re),
      .data_a_im(data_a_im),
      .data_a_sum(data_a_sum),
      .q_re(q_re),
      .q_sum(q_sum),
      .q_dif(q_dif),
      .inject_valid(lane == 0 && inject_valid),
      .inject_n_re(inject_n_re),
      .inject_n_im(inject_n_im),
      .inject_d_re(inject_d_re),
      .inject_d_im(inject_d_im),
      .inject_taken(lane_inject_taken[lane]),
      .product(lane_product[lane]),
      .gain_re_valid(lane_gain_re[lane]),
      .gain_im_valid(lane_gain_im[lane]),
      .gain_power_valid(lane_gain_power[lane]),
      .rho_re(lane_rho_re[lane]),
      .rho_im(lane_rho_im[lane]),
      .accumulate(lane_accumulate[lane]),
      .count(lane_count[lane]),
      .special_valid(lane_special[lane]),
      .busy(lane_busy[lane])
    );
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  iqc_check_start u_check_start (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (reset_seen && rst === 1'b0 && clear === 1'b0) begin
      assert ($onehot0(lane_gain_re) && $onehot0(lane_gain_im) && $onehot0(lane_gain_power)
              && $onehot0(lane_accumulate))
        else $error("two lanes handed over one sum in the same cycle");
      assert (state == RATIO || lane_accumulate == '0)
        else $error("ratio accumulated outside the ratio pass");
    end
  end
`endif

endmodule
