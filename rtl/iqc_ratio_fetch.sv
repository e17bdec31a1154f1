// Reads of S and C for the ratio estimator, dealt to the lanes in turn.
module iqc_ratio_fetch #(
  parameter int LANES = iqc_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    clear,
  input  logic                    start,            // with gain_mode, the pass to run
  input  logic                    gain_mode,
  input  logic [95:0]             mask,

  // MEMORY READ PORTS
  output logic                    s_ce,
  output logic [6:0]              s_addr,
  input  logic [63:0]             s_rdata,
  output logic                    c_ce,
  output logic [7:0]              c_addr,
  input  logic [63:0]             c_rdata,

  // PACKET VALUES
  input  logic [3:0]              h_shift,
  input  logic signed [5:0]       r_shift,
  input  logic signed [18:0]      phi_sum,          // phi re + phi im
  input  logic signed [18:0]      phi_dif,          // phi im - phi re
  input  logic signed [18:0]      phi_twice_im,     // 2 phi im

  // LANE BUFFER WRITES
  output logic [LANES-1:0]        load_r_re,
  output logic [LANES-1:0]        load_r_im,
  output logic [LANES-1:0]        load_r_sum,
  output logic [LANES-1:0]        load_p,
  output logic [LANES-1:0]        load_hm,
  output logic [LANES-1:0]        load_a,
  output logic [LANES-1:0]        load_done,
  output logic signed [20:0]      data_r_re,
  output logic signed [20:0]      data_r_im,
  output logic signed [21:0]      data_r_sum,
  output logic signed [17:0]      data_p_re,
  output logic signed [17:0]      data_p_im,
  output logic signed [15:0]      data_hm_re,
  output logic signed [17:0]      data_hm_dif,
  output logic signed [17:0]      data_hm_nsum,
  output logic signed [19:0]      data_a_re,
  output logic signed [19:0]      data_a_im,
  output logic signed [20:0]      data_a_sum,

  output logic [14:0]             magnitude,        // OR of the channel magnitudes read
  output logic                    idle
);

  import iqc_pkg::*;

  typedef enum logic [1:0] {
    READ_GAIN,      // S and C, tone and channel for the gain pass
    READ_TONE,      // S and C, tone and channel for the ratio pass
    READ_MIRROR,    // C, channel at the mirror
    READ_FACTOR     // C, image factor
  } read_kind_t;

  typedef struct packed {
    logic valid;
    read_kind_t kind;
    logic [1:0] lane;
    logic tone_odd;           // factor byte of the tone
    logic index_odd;          // half of the LTF word
    logic negative;           // sigma(k) = -1
    logic mirror_negative;    // sigma(-k) = -1
  } read_t;

  typedef struct packed {
    logic [6:0] tone;
    logic [8:0] index;        // LTF tone at the same frequency
    logic negative;
    logic mirror_negative;
  } tone_t;

  // TONE TABLE
  // LTF index of each STF tone, the LTF tone at the same frequency.
  function automatic logic [96*9-1:0] ltf_of_stf_table();
    logic [96*9-1:0] table_bits;
    table_bits = '0;
    for (int t = 0; t < STF_TONES; t++) begin
      for (int i = 52 * (t / 12); i < 52 * (t / 12) + 52; i++) begin
        if (ltf_tone_k(i) == stf_tone_k(t)) begin
          table_bits[9*t +: 9] = 9'(i);
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [96*9-1:0] LTF_OF_STF = ltf_of_stf_table();

  // TONE SCAN
  // One tone a cycle is looked at, and the next used one is held ready.
  // A run of masked tones can leave a window empty, and the tone then goes
  // to the next lane in turn.
  logic [6:0] scan;
  logic scan_used;
  logic ready;
  tone_t ready_tone;
  logic take;
  logic running;

  assign scan_used = scan < 7'd96 && !mask[scan] && !mask[7'd95 - scan];

  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      scan <= '0;
      ready <= 1'b0;
    end else if (running && (!ready || take)) begin
      ready <= scan_used;
      if (scan < 7'd96) begin
        scan <= scan + 7'd1;
      end
      ready_tone.tone <= scan;
      ready_tone.index <= LTF_OF_STF[9*scan +: 9];
      ready_tone.negative <= STF_SIGN[scan];
      ready_tone.mirror_negative <= STF_SIGN[7'd95 - scan];
    end
  end

  // DEALING COUNTER
  // The gain pass serves lane n in cycle n of 5. The ratio pass serves
  // lane n in cycles 5n to 5n + 2 of 14, with the tone, mirror and factor
  // reads of one tone.
  logic [3:0] phase;
  logic [1:0] serve_lane;
  logic [1:0] serve_step;
  logic serve;
  logic window_open;
  tone_t window;
  tone_t issue_tone;
  read_t issue;

  always_comb begin
    serve_lane = '0;
    serve_step = '0;
    serve = 1'b0;
    if (gain_mode) begin
      serve_lane = phase[1:0];
      serve = phase < 4'd3;
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (phase >= 4'(5 * lane) && phase < 4'(5 * lane + 3)) begin
          serve_lane = 2'(lane);
          serve_step = 2'(phase - 4'(5 * lane));
          serve = 1'b1;
        end
      end
    end
  end

  always_comb begin
    issue = '0;
    issue.lane = serve_lane;
    issue_tone = ready_tone;
    take = 1'b0;
    if (running && serve && 32'(serve_lane) < LANES) begin
      if (gain_mode || serve_step == 2'd0) begin
        issue.valid = ready;
        issue.kind = gain_mode ? READ_GAIN : READ_TONE;
        take = ready;
      end else begin
        issue.valid = window_open;
        issue.kind = serve_step == 2'd1 ? READ_MIRROR : READ_FACTOR;
        issue_tone = window;
      end
    end
    issue.tone_odd = issue_tone.tone[0];
    issue.index_odd = issue_tone.index[0];
    issue.negative = issue_tone.negative;
    issue.mirror_negative = issue_tone.mirror_negative;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      running <= 1'b0;
      phase <= '0;
      window_open <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      phase <= '0;
      window_open <= 1'b0;
    end else if (running) begin
      if ((gain_mode && phase == 4'd4) || (!gain_mode && phase == 4'd13)) begin
        phase <= '0;
      end else begin
        phase <= phase + 4'd1;
      end
      if (issue.valid && issue.kind == READ_TONE) begin
        window_open <= 1'b1;
        window <= ready_tone;
      end else if (issue.valid && issue.kind == READ_FACTOR) begin
        window_open <= 1'b0;
      end
      if (scan == 7'd96 && !ready && !window_open) begin
        running <= 1'b0;
      end
    end
  end

  // READ ADDRESSES
  logic [8:0] mirror_index;

  assign mirror_index = 9'd415 - issue_tone.index;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      s_ce <= 1'b0;
      c_ce <= 1'b0;
    end else begin
      s_ce <= issue.valid && (issue.kind == READ_GAIN || issue.kind == READ_TONE);
      c_ce <= issue.valid;
    end
  end

  always_ff @(posedge clk) begin
    s_addr <= issue_tone.tone;
    unique case (issue.kind)
      READ_MIRROR: c_addr <= mirror_index[8:1];
      READ_FACTOR: c_addr <= 8'd208 + 8'(issue_tone.tone[6:1]);
      default: c_addr <= issue_tone.index[8:1];
    endcase
  end

  // READ PIPELINE
  read_t at_memory;
  read_t at_data;
  read_t at_use;
  logic [47:0] s_word;
  logic [63:0] c_word;
  logic gain_use;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      at_memory <= '0;
      at_data <= '0;
      at_use <= '0;
    end else begin
      at_memory <= issue;
      at_data <= at_memory;
      at_use <= at_data;
    end
  end

  always_ff @(posedge clk) begin
    if (at_data.valid && (at_data.kind == READ_GAIN || at_data.kind == READ_TONE)) begin
      s_word <= {s_rdata[55:32], s_rdata[23:0]};
    end
    if (at_data.valid) begin
      c_word <= c_rdata;
    end
  end

  assign gain_use = at_use.kind == READ_GAIN;

  // CHANNEL
  logic [31:0] channel_half;
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic signed [15:0] h_re_shifted;
  logic signed [15:0] h_im_shifted;
  logic signed [15:0] held_re;       // shifted H(k) until the mirror read
  logic signed [15:0] held_im;
  logic signed [15:0] p_first;
  logic signed [15:0] p_second;

  // The mirror tone sits in the other half of its word.
  always_comb begin
    if ((at_use.kind == READ_MIRROR) ^ at_use.index_odd) begin
      channel_half = c_word[63:32];
    end else begin
      channel_half = c_word[31:0];
    end
  end

  assign h_re = channel_half[31:16];
  assign h_im = channel_half[15:0];
  assign h_re_shifted = h_re <<< h_shift;
  assign h_im_shifted = h_im <<< h_shift;

  always_ff @(posedge clk) begin
    if (at_use.valid && at_use.kind == READ_TONE) begin
      held_re <= h_re_shifted;
      held_im <= h_im_shifted;
    end
  end

  // P = S(k) H(k): sigma (re - im) and sigma (re + im)
  logic [17:0] negate_p;

  assign p_first = gain_use ? h_re : held_re;
  assign p_second = gain_use ? h_im : held_im;
  assign negate_p = {18{at_use.negative}};
  assign data_p_re = at_use.negative ? 18'(p_second) - 18'(p_first) : 18'(p_first) - 18'(p_second);
  assign data_p_im = (18'(p_first) ^ negate_p) + (18'(p_second) ^ negate_p) + {16'b0, at_use.negative, 1'b0};

  // Second operands of the Gauss products: P re - P im = -2 sigma H im and
  // -(P re + P im) = -2 sigma H re in the gain pass, H(-k) re - im and
  // -(re + im) in the ratio pass.
  logic signed [17:0] dif_first;
  logic signed [17:0] dif_second;
  logic signed [17:0] sum_first;
  logic signed [17:0] sum_second;
  logic [17:0] negate_sum;

  always_comb begin
    if (gain_use) begin
      dif_first = at_use.negative ? 18'(h_im) <<< 1 : '0;
      dif_second = at_use.negative ? '0 : 18'(h_im) <<< 1;
      sum_first = 18'(h_re) <<< 1;
      sum_second = '0;
      negate_sum = {18{!at_use.negative}};
    end else begin
      dif_first = 18'(h_re_shifted);
      dif_second = 18'(h_im_shifted);
      sum_first = 18'(h_re_shifted);
      sum_second = 18'(h_im_shifted);
      negate_sum = '1;
    end
  end

  assign data_hm_dif = dif_first - dif_second;
  assign data_hm_nsum = (sum_first ^ negate_sum) + (sum_second ^ negate_sum) + {16'b0, negate_sum[0], 1'b0};
  assign data_hm_re = h_re_shifted;

  // TONE
  // R is clipped to 20 bits, which no tone of the training FFT exceeds,
  // and in the ratio pass scaled by 2^r_shift into 21 bits.
  function automatic logic signed [19:0] clip_20(input logic signed [23:0] value);
    if (value[23:19] != '0 && value[23:19] != '1) begin
      return value[23] ? -20'sd524288 : 20'sd524287;
    end
    return value[19:0];
  endfunction

  logic signed [19:0] clipped_re;
  logic signed [19:0] clipped_im;
  logic signed [19:0] r_source;
  logic [18:0] r_differs;
  logic [4:0] r_sign_count;
  logic signed [39:0] r_extended;
  logic signed [39:0] r_shifted;
  logic signed [20:0] r_scaled;
  logic signed [20:0] scaled_re;    // scaled R until its sum is formed
  logic signed [20:0] scaled_im;

  assign clipped_re = clip_20(s_word[47:24]);
  assign clipped_im = clip_20(s_word[23:0]);
  assign r_source = at_use.kind == READ_MIRROR ? clipped_im : clipped_re;
  assign r_differs = r_source[18:0] ^ r_source[19:1];
  assign r_extended = {r_source, 20'b0};
  assign r_shifted = r_extended >>> (6'd20 - r_shift);

  always_comb begin
    r_sign_count = 5'd19;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if (r_differs[bit_index]) begin
        r_sign_count = 5'(18 - bit_index);
      end
    end
  end

  // The scaled value fits 21 bits when R has r_shift - 1 redundant sign bits.
  always_comb begin
    if (r_shift > 6'sd0 && 6'(r_sign_count) < 6'(r_shift - 6'sd1)) begin
      r_scaled = r_source[19] ? -21'sd1048576 : 21'sd1048575;
    end else begin
      r_scaled = r_shifted[20:0];
    end
  end

  always_ff @(posedge clk) begin
    if (at_use.valid && at_use.kind == READ_TONE) begin
      scaled_re <= r_scaled;
    end
    if (at_use.valid && at_use.kind == READ_MIRROR) begin
      scaled_im <= r_scaled;
    end
  end

  logic signed [20:0] sum_re_source;
  logic signed [20:0] sum_im_source;

  assign data_r_re = gain_use ? 21'(clipped_re) : r_scaled;
  assign data_r_im = gain_use ? 21'(clipped_im) : r_scaled;
  assign sum_re_source = gain_use ? 21'(clipped_re) : scaled_re;
  assign sum_im_source = gain_use ? 21'(clipped_im) : scaled_im;
  assign data_r_sum = 22'(sum_re_source) + 22'(sum_im_source);

  // A = phi conj(S(-k)) - m S(k)
  logic [7:0] factor_byte;
  logic signed [6:0] factor_term;
  logic signed [19:0] factor_shifted;
  logic [20:0] negate_phi;

  assign factor_byte = at_use.tone_odd ? c_word[39:32] : c_word[7:0];
  assign factor_term = at_use.negative ? 7'(signed'(factor_byte[5:0])) : -7'(signed'(factor_byte[5:0]));
  assign factor_shifted = 20'(factor_term) <<< 12;
  assign negate_phi = {21{at_use.mirror_negative}};
  assign data_a_re = (20'(phi_sum) ^ negate_phi[19:0]) + factor_shifted + 20'(at_use.mirror_negative);
  assign data_a_im = (20'(phi_dif) ^ negate_phi[19:0]) + factor_shifted + 20'(at_use.mirror_negative);
  assign data_a_sum = (21'(phi_twice_im) ^ negate_phi) + (21'(factor_shifted) <<< 1) + 21'(at_use.mirror_negative);

  // WRITE ENABLES
  always_comb begin
    load_r_re = '0;
    load_r_im = '0;
    load_r_sum = '0;
    load_p = '0;
    load_hm = '0;
    load_a = '0;
    load_done = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (at_use.valid && 32'(at_use.lane) == lane) begin
        unique case (at_use.kind)
          READ_GAIN: begin
            load_r_re[lane] = 1'b1;
            load_r_im[lane] = 1'b1;
            load_r_sum[lane] = 1'b1;
            load_p[lane] = 1'b1;
            load_hm[lane] = 1'b1;
            load_done[lane] = 1'b1;
          end
          READ_TONE: begin
            load_r_re[lane] = 1'b1;
          end
          READ_MIRROR: begin
            load_r_im[lane] = 1'b1;
            load_p[lane] = 1'b1;
            load_hm[lane] = 1'b1;
          end
          default: begin
            load_r_sum[lane] = 1'b1;
            load_a[lane] = 1'b1;
            load_done[lane] = 1'b1;
          end
        endcase
      end
    end
  end

  // CHANNEL MAGNITUDE
  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      magnitude <= '0;
    end else if (at_use.valid && gain_use) begin
      magnitude <= magnitude | (h_re[14:0] ^ {15{h_re[15]}}) | (h_im[14:0] ^ {15{h_im[15]}});
    end
  end

  assign idle = !running && !at_memory.valid && !at_data.valid && !at_use.valid;

endmodule
