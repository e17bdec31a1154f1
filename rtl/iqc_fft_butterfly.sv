// Pipelined radix-2 butterfly of the training FFT.
module iqc_fft_butterfly (
  input  logic               clk,
  input  logic [47:0]        x_word,      // I in [47:24], Q in [23:0]
  input  logic [47:0]        y_word,
  input  logic signed [15:0] cosine,      // one cycle after x_word and y_word
  input  logic signed [15:0] sine,
  output logic [47:0]        load_sum,
  output logic [47:0]        x_result,
  output logic [47:0]        y_result
);

  // SUM AND DIFFERENCE
  logic signed [23:0] x_real;
  logic signed [23:0] x_imag;
  logic signed [23:0] y_real;
  logic signed [23:0] y_imag;
  logic signed [24:0] sum_real;
  logic signed [24:0] sum_imag;
  logic signed [24:0] diff_real;
  logic signed [24:0] diff_imag;

  assign x_real = x_word[47:24];
  assign x_imag = x_word[23:0];
  assign y_real = y_word[47:24];
  assign y_imag = y_word[23:0];

  always_ff @(posedge clk) begin
    sum_real <= 25'(x_real) + 25'(y_real);
    sum_imag <= 25'(x_imag) + 25'(y_imag);
    diff_real <= 25'(x_real) - 25'(y_real);
    diff_imag <= 25'(x_imag) - 25'(y_imag);
  end

  assign load_sum = {sum_real[23:0], sum_imag[23:0]};

  // PARTIAL PRODUCTS
  // The twiddle factor is split into a signed high byte and an unsigned low
  // byte, so that each product is 25 x 8 and the sums can be retimed.
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;
  logic signed [32:0] real_cosine_high;
  logic signed [33:0] real_cosine_low;
  logic signed [32:0] imag_sine_high;
  logic signed [33:0] imag_sine_low;
  logic signed [32:0] imag_cosine_high;
  logic signed [33:0] imag_cosine_low;
  logic signed [32:0] real_sine_high;
  logic signed [33:0] real_sine_low;
  logic [47:0]        half_sum;

  assign cosine_high = cosine[15:8];
  assign cosine_low = $signed({1'b0, cosine[7:0]});
  assign sine_high = sine[15:8];
  assign sine_low = $signed({1'b0, sine[7:0]});

  always_ff @(posedge clk) begin
    real_cosine_high <= diff_real * cosine_high;
    real_cosine_low <= diff_real * cosine_low;
    imag_sine_high <= diff_imag * sine_high;
    imag_sine_low <= diff_imag * sine_low;
    imag_cosine_high <= diff_imag * cosine_high;
    imag_cosine_low <= diff_imag * cosine_low;
    real_sine_high <= diff_real * sine_high;
    real_sine_low <= diff_real * sine_low;
    half_sum <= {sum_real[24:1], sum_imag[24:1]};
  end

  // PAIR SUMS
  logic signed [33:0] product_real_high;
  logic signed [34:0] product_real_low;
  logic signed [33:0] product_imag_high;
  logic signed [34:0] product_imag_low;

  always_ff @(posedge clk) begin
    product_real_high <= 34'(real_cosine_high) + 34'(imag_sine_high);
    product_real_low <= 35'(real_cosine_low) + 35'(imag_sine_low) + 35'sd16384;
    product_imag_high <= 34'(imag_cosine_high) - 34'(real_sine_high);
    product_imag_low <= 35'(imag_cosine_low) - 35'(real_sine_low) + 35'sd16384;
    x_result <= half_sum;
  end

  // ROUNDING
  logic signed [42:0] product_real;
  logic signed [42:0] product_imag;

  assign product_real = (43'(product_real_high) <<< 8) + 43'(product_real_low);
  assign product_imag = (43'(product_imag_high) <<< 8) + 43'(product_imag_low);
  assign y_result = {product_real[38:15], product_imag[38:15]};

endmodule
