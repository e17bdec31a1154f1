// One lane of the ratio estimator: gain terms and the per-tone division.
module iqc_ratio_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               test_enable,      // scan enable, holds the buffer's clock gates open
  input  logic               rst,
  input  logic               clear,
  input  logic               restart,          // frame counter to its start, tones dropped
  input  logic               gain_mode,        // gain pass with 5-cycle frames

  // TONE BUFFER WRITES
  input  logic               load_r_re,
  input  logic               load_r_im,
  input  logic               load_r_sum,
  input  logic               load_p,
  input  logic               load_hm,
  input  logic               load_a,
  input  logic               load_done,
  input  logic signed [20:0] data_r_re,
  input  logic signed [20:0] data_r_im,
  input  logic signed [21:0] data_r_sum,
  input  logic signed [17:0] data_p_re,
  input  logic signed [17:0] data_p_im,
  input  logic signed [15:0] data_hm_re,
  input  logic signed [17:0] data_hm_dif,      // re - im
  input  logic signed [17:0] data_hm_nsum,     // -(re + im)
  input  logic signed [19:0] data_a_re,
  input  logic signed [19:0] data_a_im,
  input  logic signed [20:0] data_a_sum,

  // PACKET VALUES
  input  logic signed [16:0] q_re,
  input  logic signed [17:0] q_sum,
  input  logic signed [17:0] q_dif,

  // DIRECT DIVISION
  input  logic               inject_valid,
  input  logic signed [21:0] inject_n_re,
  input  logic signed [21:0] inject_n_im,
  input  logic signed [35:0] inject_d_re,
  input  logic signed [35:0] inject_d_im,
  output logic               inject_taken,

  // RESULTS
  output logic signed [41:0] product,
  output logic               gain_re_valid,
  output logic               gain_im_valid,
  output logic               gain_power_valid,
  output logic signed [20:0] rho_re,
  output logic signed [20:0] rho_im,
  output logic               accumulate,
  output logic               count,
  output logic               special_valid,
  output logic               busy
);

  localparam logic [3:0] GAIN_START = 4'((1 - LANE + 5) % 5);
  localparam logic [3:0] RATIO_START = 4'((5 - 5 * LANE + 14) % 14);

  localparam logic [1:0] MODE_SINGLE = 2'd0;
  localparam logic [1:0] MODE_LOAD = 2'd1;
  localparam logic [1:0] MODE_ADD = 2'd2;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_GAIN_LOAD,    // Pr (Rr + Ri)
    OP_GAIN_RE,      // - Ri (Pr - Pi)
    OP_GAIN_IM,      // - Rr (Pr + Pi)
    OP_POWER_LOAD,   // Pr^2
    OP_POWER,        // + Pi^2
    OP_D_LOAD,       // Hmr (Ar + Ai)
    OP_D_RE,         // - Ai (Hmr - Hmi)
    OP_D_IM,         // - Ar (Hmr + Hmi)
    OP_N_LOAD,       // qr (Rr + Ri)
    OP_N_RE,         // - Ri (qr + qi)
    OP_N_IM,         // + Rr (qi - qr)
    OP_Y,            // |Dn|^2, Dn conj(Dn) in two steps
    OP_M,            // N conj(Dn) in four steps
    OP_RHO           // Mt r
  } operation_t;

  // HELPERS
  function automatic logic [5:0] pair_shift(input logic [35:0] x, input logic [35:0] y);
    logic [34:0] differs;
    logic [5:0] shift;
    differs = (x[34:0] ^ {35{x[35]}}) | (y[34:0] ^ {35{y[35]}});
    shift = 6'd35;
    for (int bit_index = 0; bit_index < 35; bit_index++) begin
      if (differs[bit_index]) begin
        shift = 6'(34 - bit_index);
      end
    end
    return shift;
  endfunction

  function automatic logic signed [21:0] numerator(input logic signed [41:0] value, input logic signed [17:0] p);
    logic signed [28:0] difference;
    difference = 29'(value >>> 14) - (29'(p) <<< 4);
    if (difference > 29'sd2097151) begin
      return 22'sd2097151;
    end else if (difference < -29'sd2097152) begin
      return -22'sd2097152;
    end
    return 22'(difference);
  endfunction

  // floor(value 2^(14 - amount)) clipped to 22 bits. The value fits
  // exactly when it has at least 34 - amount redundant sign bits.
  function automatic logic signed [21:0] ratio_scale(input logic signed [41:0] value, input logic [5:0] amount);
    logic signed [55:0] extended;
    logic signed [55:0] shifted;
    logic [40:0] differs;
    logic [5:0] sign_count;
    differs = value[40:0] ^ value[41:1];
    sign_count = 6'd41;
    for (int bit_index = 0; bit_index < 41; bit_index++) begin
      if (differs[bit_index]) begin
        sign_count = 6'(40 - bit_index);
      end
    end
    extended = {value, 14'b0};
    shifted = extended >>> amount;
    if (amount < 6'd34 && sign_count < 6'd34 - amount) begin
      return value[41] ? -22'sd2097152 : 22'sd2097151;
    end
    return shifted[21:0];
  endfunction

  // FRAME COUNTER
  logic [3:0] slot;
  logic last_slot;

  assign last_slot = gain_mode ? (slot == 4'd4) : (slot == 4'd13);

  always_ff @(posedge clk) begin
    if (rst || clear || restart) begin
      slot <= gain_mode ? GAIN_START : RATIO_START;
    end else if (last_slot) begin
      slot <= '0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  // TONE BUFFER
  logic signed [20:0] buffer_r_re;
  logic signed [20:0] buffer_r_im;
  logic signed [21:0] buffer_r_sum;
  logic signed [17:0] buffer_p_re;
  logic signed [17:0] buffer_p_im;
  logic signed [15:0] buffer_hm_re;
  logic signed [17:0] buffer_hm_dif;
  logic signed [17:0] buffer_hm_nsum;
  logic signed [19:0] buffer_a_re;
  logic signed [19:0] buffer_a_im;
  logic signed [20:0] buffer_a_sum;
  logic buffer_valid;

  // Each group of the buffer is written through a clock gate of its own
  // rather than a load multiplexer on every bit.
  logic buffer_r_re_clk;
  logic buffer_r_im_clk;
  logic buffer_r_sum_clk;
  logic buffer_p_clk;
  logic buffer_hm_clk;
  logic buffer_a_clk;

  iqc_clock_gate u_gate_r_re (
    .clk         (clk),
    .enable      (load_r_re),
    .test_enable (test_enable),
    .gated_clk   (buffer_r_re_clk)
  );

  always_ff @(posedge buffer_r_re_clk) begin
    buffer_r_re <= data_r_re;
  end

  iqc_clock_gate u_gate_r_im (
    .clk         (clk),
    .enable      (load_r_im),
    .test_enable (test_enable),
    .gated_clk   (buffer_r_im_clk)
  );

  always_ff @(posedge buffer_r_im_clk) begin
    buffer_r_im <= data_r_im;
  end

  iqc_clock_gate u_gate_r_sum (
    .clk         (clk),
    .enable      (load_r_sum),
    .test_enable (test_enable),
    .gated_clk   (buffer_r_sum_clk)
  );

  always_ff @(posedge buffer_r_sum_clk) begin
    buffer_r_sum <= data_r_sum;
  end

  iqc_clock_gate u_gate_p (
    .clk         (clk),
    .enable      (load_p),
    .test_enable (test_enable),
    .gated_clk   (buffer_p_clk)
  );

  always_ff @(posedge buffer_p_clk) begin
    buffer_p_re <= data_p_re;
    buffer_p_im <= data_p_im;
  end

  iqc_clock_gate u_gate_hm (
    .clk         (clk),
    .enable      (load_hm),
    .test_enable (test_enable),
    .gated_clk   (buffer_hm_clk)
  );

  always_ff @(posedge buffer_hm_clk) begin
    buffer_hm_re <= data_hm_re;
    buffer_hm_dif <= data_hm_dif;
    buffer_hm_nsum <= data_hm_nsum;
  end

  iqc_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (load_a),
    .test_enable (test_enable),
    .gated_clk   (buffer_a_clk)
  );

  always_ff @(posedge buffer_a_clk) begin
    buffer_a_re <= data_a_re;
    buffer_a_im <= data_a_im;
    buffer_a_sum <= data_a_sum;
  end

  // TONES IN FLIGHT
  // In the gain pass a tone fills one frame and its last terms leave in
  // the next. In the ratio frames valid[n] is the tone that started n
  // frames ago. A special tone takes N and D from the inject ports.
  logic gain_tone;
  logic gain_previous;
  logic [2:0] valid;
  logic [2:0] special;
  logic start_tone;
  logic start_special;
  logic normal0;

  assign start_tone = !gain_mode && last_slot && buffer_valid;
  assign start_special = !gain_mode && last_slot && !buffer_valid && inject_valid;
  assign normal0 = valid[0] && !special[0];
  assign inject_taken = !gain_mode && slot == 4'd8 && valid[0] && special[0];

  always_ff @(posedge clk) begin
    if (rst || clear || restart) begin
      buffer_valid <= 1'b0;
      gain_tone <= 1'b0;
      gain_previous <= 1'b0;
      valid <= '0;
      special <= '0;
    end else if (gain_mode) begin
      if (slot == 4'd0) begin
        gain_tone <= buffer_valid;
      end
      if (last_slot) begin
        buffer_valid <= load_done;
        gain_previous <= gain_tone;
        gain_tone <= 1'b0;
      end
    end else begin
      if (load_done) begin
        buffer_valid <= 1'b1;
      end else if (start_tone) begin
        buffer_valid <= 1'b0;
      end
      if (last_slot) begin
        valid <= {valid[1:0], start_tone || start_special};
        special <= {special[1:0], start_special};
      end else if (slot == 4'd2) begin
        valid[2] <= 1'b0;
      end
    end
  end

  // OPERATION SCHEDULE
  // A ratio frame issues one product a cycle: the newest tone in slots 0
  // to 5 and 7 to 12, the tone one frame old in slots 6 and 13.
  operation_t operation;

  always_comb begin
    operation = OP_NONE;
    if (gain_mode) begin
      if ((slot == 4'd0 && buffer_valid) || (slot != 4'd0 && gain_tone)) begin
        unique case (slot)
          4'd0: operation = OP_GAIN_LOAD;
          4'd1: operation = OP_GAIN_RE;
          4'd2: operation = OP_GAIN_IM;
          4'd3: operation = OP_POWER_LOAD;
          default: operation = OP_POWER;
        endcase
      end
    end else begin
      unique case (slot)
        4'd0: operation = normal0 ? OP_D_LOAD : OP_NONE;
        4'd1: operation = normal0 ? OP_D_RE : OP_NONE;
        4'd2: operation = normal0 ? OP_D_IM : OP_NONE;
        4'd3: operation = normal0 ? OP_N_LOAD : OP_NONE;
        4'd4: operation = normal0 ? OP_N_RE : OP_NONE;
        4'd5: operation = normal0 ? OP_N_IM : OP_NONE;
        4'd6, 4'd13: operation = valid[1] ? OP_RHO : OP_NONE;
        4'd7, 4'd8: operation = valid[0] ? OP_Y : OP_NONE;
        default: operation = valid[0] ? OP_M : OP_NONE;
      endcase
    end
  end

  // PRODUCT OPERANDS
  logic signed [17:0] dn_re;
  logic signed [17:0] dn_im;
  logic signed [21:0] n_re;
  logic signed [21:0] n_im;
  logic signed [21:0] mt_re;
  logic signed [21:0] mt_im;
  logic [15:0] recip_result;
  logic signed [21:0] a;
  logic signed [17:0] b;
  logic [1:0] mode;
  logic negate;

  always_comb begin
    a = '0;
    b = '0;
    mode = MODE_SINGLE;
    negate = 1'b0;
    unique case (operation)
      OP_GAIN_LOAD: begin
        a = buffer_r_sum;
        b = buffer_p_re;
        mode = MODE_LOAD;
      end
      OP_GAIN_RE: begin
        a = 22'(buffer_r_im);
        b = buffer_hm_dif;
        mode = MODE_ADD;
        negate = 1'b1;
      end
      OP_GAIN_IM: begin
        a = 22'(buffer_r_re);
        b = buffer_hm_nsum;
        mode = MODE_ADD;
      end
      OP_POWER_LOAD: begin
        a = 22'(buffer_p_re);
        b = buffer_p_re;
        mode = MODE_LOAD;
      end
      OP_POWER: begin
        a = 22'(buffer_p_im);
        b = buffer_p_im;
        mode = MODE_ADD;
      end
      OP_D_LOAD: begin
        a = 22'(buffer_a_sum);
        b = 18'(buffer_hm_re);
        mode = MODE_LOAD;
      end
      OP_D_RE: begin
        a = 22'(buffer_a_im);
        b = buffer_hm_dif;
        mode = MODE_ADD;
        negate = 1'b1;
      end
      OP_D_IM: begin
        a = 22'(buffer_a_re);
        b = buffer_hm_nsum;
        mode = MODE_ADD;
      end
      OP_N_LOAD: begin
        a = buffer_r_sum;
        b = 18'(q_re);
        mode = MODE_LOAD;
      end
      OP_N_RE: begin
        a = 22'(buffer_r_im);
        b = q_sum;
        mode = MODE_ADD;
        negate = 1'b1;
      end
      OP_N_IM: begin
        a = 22'(buffer_r_re);
        b = q_dif;
        mode = MODE_ADD;
      end
      OP_Y: begin
        a = slot == 4'd7 ? 22'(dn_re) : 22'(dn_im);
        b = slot == 4'd7 ? dn_re : dn_im;
        mode = slot == 4'd7 ? MODE_LOAD : MODE_ADD;
      end
      OP_M: begin
        // Nr Dnr + Ni Dni, then Ni Dnr - Nr Dni
        a = (slot == 4'd9 || slot == 4'd12) ? n_re : n_im;
        b = (slot == 4'd9 || slot == 4'd11) ? dn_re : dn_im;
        mode = (slot == 4'd9 || slot == 4'd11) ? MODE_LOAD : MODE_ADD;
        negate = slot == 4'd12;
      end
      OP_RHO: begin
        a = slot == 4'd6 ? mt_re : mt_im;
        b = 18'(recip_result);
      end
      default: begin
      end
    endcase
  end

  // PRODUCTS
  logic signed [41:0] result;

  iqc_ratio_mac u_mac (
    .clk(clk),
    .issue(operation != OP_NONE),
    .mode(mode),
    .negate(negate),
    .a(a),
    .b(b),
    .result(result)
  );

  assign product = result;
  assign gain_re_valid = gain_mode && slot == 4'd4 && gain_tone;
  assign gain_im_valid = gain_mode && slot == 4'd0 && gain_previous;
  assign gain_power_valid = gain_mode && slot == 4'd2 && gain_previous;

  // DENOMINATOR
  // D arrives as D re in slot 4 and D im in slot 5, and the result
  // register still holds D im in slot 6, when both are normalized.
  logic signed [35:0] d_re;
  logic signed [35:0] d_im;
  logic [5:0] shift_d;
  logic signed [35:0] d_re_shifted;
  logic signed [35:0] d_im_shifted;

  assign d_im = special[0] ? inject_d_im : result[35:0];
  assign d_re_shifted = d_re <<< shift_d;
  assign d_im_shifted = d_im <<< shift_d;

  always_ff @(posedge clk) begin
    if (!gain_mode && valid[0]) begin
      if (slot == 4'd4) begin
        d_re <= special[0] ? inject_d_re : result[35:0];
      end
      if (slot == 4'd5) begin
        shift_d <= pair_shift(d_re, d_im);
      end
      if (slot == 4'd6) begin
        dn_re <= d_re_shifted[35:18];
        dn_im <= d_im_shifted[35:18];
      end
    end
  end

  // NUMERATOR
  logic signed [21:0] numerator_value;

  assign numerator_value = numerator(result, slot == 4'd7 ? buffer_p_re : buffer_p_im);

  always_ff @(posedge clk) begin
    if (!gain_mode && valid[0]) begin
      if (slot == 4'd7) begin
        n_re <= special[0] ? inject_n_re : numerator_value;
      end
      if (slot == 4'd8) begin
        n_im <= special[0] ? inject_n_im : numerator_value;
      end
    end
  end

  // RECIPROCAL
  logic [35:0] power;
  logic [1:0] power_shift;
  logic [35:0] power_normalized;
  logic recip_load;
  logic recip_done;

  assign power = result[35:0];
  assign power_shift = power[35] ? 2'd0 : power[34] ? 2'd1 : power[33] ? 2'd2 : 2'd3;
  assign power_normalized = power << power_shift;
  assign recip_load = !gain_mode && slot == 4'd11 && valid[0];

  iqc_recip u_recip (
    .clk(clk),
    .rst(rst),
    .clear(clear || restart),
    .load(recip_load),
    .divisor(power_normalized[35:18]),
    .result(recip_result),
    .done(recip_done)
  );

  // SCALED N conj(Dn)
  // M is scaled by 2^(shift_d + power_shift - 24) so that Mt r / 2^16 is
  // the ratio with 16 fraction bits.
  logic [5:0] scale_m;                // right shift of M plus 14
  logic [6:0] norm_early;

  // Nothing reads norm_shift in this revision. It is kept through synthesis so
  // that a metal fix can compare it with a floor.
  (* keep *)
  logic [6:0] norm_shift;             // leading zeros of |D|^2 of the tone in slot 2
  logic signed [21:0] scaled_m;

  assign scaled_m = ratio_scale(result, scale_m);

  always_ff @(posedge clk) begin
    if (recip_load) begin
      scale_m <= 6'd38 - shift_d - 6'(power_shift);
      norm_early <= {shift_d, 1'b0} + 7'(power_shift);
    end
    if (!gain_mode && slot == 4'd13 && valid[0]) begin
      mt_re <= scaled_m;
    end
    if (!gain_mode && slot == 4'd1 && valid[1]) begin
      mt_im <= scaled_m;
    end
    if (!gain_mode && slot == 4'd9 && valid[1]) begin
      rho_re <= result[36:16];
      norm_shift <= norm_early;
    end
  end

  assign rho_im = result[36:16];

  // ACCUMULATION
  // accumulate_enable and count_enable are kept as single nets, one of
  // each a lane, and both are asserted once a tone.
  (* keep *)
  logic accumulate_enable;
  (* keep *)
  logic count_enable;

  assign accumulate_enable = !gain_mode && slot == 4'd2 && valid[2] && !special[2];
  assign count_enable = !gain_mode && slot == 4'd2 && valid[2] && !special[2];
  assign accumulate = accumulate_enable;
  assign count = count_enable;
  assign special_valid = !gain_mode && slot == 4'd2 && valid[2] && special[2];

  assign busy = buffer_valid || gain_tone || gain_previous || (|valid);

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
      assert (!recip_load || power == '0 || power[35:32] != 4'd0)
        else $error("lane %0d: denominator power not normalized", LANE);
      assert (gain_mode || slot != 4'd6 || !valid[1] || recip_done)
        else $error("lane %0d: reciprocal not ready for its tone", LANE);
      assert (gain_mode || !load_done || !buffer_valid)
        else $error("lane %0d: tone written over a full buffer", LANE);
    end
  end
`endif

endmodule
