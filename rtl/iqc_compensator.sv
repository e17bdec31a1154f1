// Image compensator z = r - w conj(r) in three register stages.
module iqc_compensator (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] sample,
  input  logic        sample_valid,
  input  logic [31:0] coefficient,
  output logic [31:0] corrected,
  output logic        corrected_valid
);

  // STAGE 1: PARTIAL PRODUCTS
  // Each 16 x 16 product is split on the sample: a = 256 ah + al with ah
  // signed and al unsigned, so every partial product is 16 x 8.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [8:0]  low_i;
  logic signed [8:0]  low_q;

  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];
  assign weight_i = coefficient[31:16];
  assign weight_q = coefficient[15:0];
  assign low_i = {1'b0, sample[23:16]};
  assign low_q = {1'b0, sample[7:0]};

  logic               valid_1;
  logic signed [15:0] a_1;
  logic signed [15:0] b_1;
  logic signed [23:0] wi_ah;
  logic signed [23:0] wi_al;
  logic signed [23:0] wq_bh;
  logic signed [23:0] wq_bl;
  logic signed [23:0] wq_ah;
  logic signed [23:0] wq_al;
  logic signed [23:0] wi_bh;
  logic signed [23:0] wi_bl;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      a_1 <= sample_i;
      b_1 <= sample_q;
      wi_ah <= weight_i * $signed(sample_i[15:8]);
      wi_al <= weight_i * low_i;
      wq_bh <= weight_q * $signed(sample_q[15:8]);
      wq_bl <= weight_q * low_q;
      wq_ah <= weight_q * $signed(sample_i[15:8]);
      wq_al <= weight_q * low_i;
      wi_bh <= weight_i * $signed(sample_q[15:8]);
      wi_bl <= weight_i * low_q;
    end
  end

  // STAGE 2: IMAGE TERMS
  // image_i = (wi a + wq b + 2^14) >>> 15, image_q = (wq a - wi b + 2^14) >>> 15
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic               valid_2;
  logic signed [15:0] a_2;
  logic signed [15:0] b_2;
  logic signed [17:0] image_i;
  logic signed [17:0] image_q;

  assign sum_i = ((33'(wi_ah) + 33'(wq_bh)) <<< 8) + 33'(wi_al) + 33'(wq_bl) + 33'sd16384;
  assign sum_q = ((33'(wq_ah) - 33'(wi_bh)) <<< 8) + 33'(wq_al) - 33'(wi_bl) + 33'sd16384;

  always_ff @(posedge clk) begin
    if (valid_1) begin
      a_2 <= a_1;
      b_2 <= b_1;
      image_i <= sum_i[32:15];
      image_q <= sum_q[32:15];
    end
  end

  // STAGE 3: SUBTRACT AND SATURATE
  logic signed [18:0] difference_i;
  logic signed [18:0] difference_q;

  assign difference_i = 19'(a_2) - 19'(image_i);
  assign difference_q = 19'(b_2) - 19'(image_q);

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value[18:15] == {4{value[18]}}) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected <= '0;
    end else if (valid_2) begin
      corrected <= {saturate(difference_i), saturate(difference_q)};
    end
  end

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      valid_1 <= sample_valid;
      valid_2 <= valid_1;
      corrected_valid <= valid_2;
    end
  end

endmodule
