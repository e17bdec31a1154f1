// Radix-4 digit-recurrence reciprocal, one digit a cycle.
module iqc_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        load,
  input  logic [17:0] divisor,         // normalized, bit 17 set
  output logic [15:0] result,          // 2^32 / divisor
  output logic        done
);

  localparam int DIGITS = 8;
  localparam int WIDTH = 21;           // residual, 18 fraction bits

  // SELECTION CONSTANTS
  // Digit thresholds in sixteenths for the eight divisor intervals.
  function automatic logic signed [6:0] select_two(input logic [2:0] row);
    case (row)
      3'd0: return 7'sd12;
      3'd1: return 7'sd14;
      3'd2: return 7'sd15;
      3'd3: return 7'sd16;
      3'd4: return 7'sd18;
      3'd5: return 7'sd20;
      3'd6: return 7'sd20;
      default: return 7'sd24;
    endcase
  endfunction

  function automatic logic signed [6:0] select_one(input logic [2:0] row);
    case (row)
      3'd0, 3'd1, 3'd2, 3'd3: return 7'sd4;
      3'd4, 3'd5: return 7'sd6;
      default: return 7'sd8;
    endcase
  endfunction

  function automatic logic signed [6:0] select_zero(input logic [2:0] row);
    case (row)
      3'd0: return -7'sd4;
      3'd6, 3'd7: return -7'sd8;
      default: return -7'sd6;
    endcase
  endfunction

  function automatic logic signed [6:0] select_minus_one(input logic [2:0] row);
    case (row)
      3'd0: return -7'sd13;
      3'd1: return -7'sd15;
      3'd2: return -7'sd16;
      3'd3: return -7'sd18;
      3'd4, 3'd5: return -7'sd20;
      3'd6: return -7'sd22;
      default: return -7'sd24;
    endcase
  endfunction

  // STATE
  logic [WIDTH-1:0] residual_sum;
  logic [WIDTH-1:0] residual_carry;
  logic [17:0] divisor_reg;
  logic [13:0] quotient;
  logic [13:0] quotient_minus;         // quotient - 1, for on-the-fly conversion
  logic [3:0] steps_left;

  // DIGIT SELECTION
  // The thresholds depend on the loaded divisor alone, so their table is
  // settled long before the estimate.
  logic signed [6:0] limit_two;
  logic signed [6:0] limit_one;
  logic signed [6:0] limit_zero;
  logic signed [6:0] limit_minus_one;
  logic [WIDTH-1:0] sum_shifted;
  logic [WIDTH-1:0] carry_shifted;
  logic signed [6:0] estimate;
  logic digit_two;
  logic digit_one;
  logic digit_zero;
  logic digit_minus_one;

  assign limit_two = select_two(divisor_reg[16:14]);
  assign limit_one = select_one(divisor_reg[16:14]);
  assign limit_zero = select_zero(divisor_reg[16:14]);
  assign limit_minus_one = select_minus_one(divisor_reg[16:14]);
  assign sum_shifted = residual_sum << 2;
  assign carry_shifted = residual_carry << 2;
  assign estimate = sum_shifted[WIDTH-1 -: 7] + carry_shifted[WIDTH-1 -: 7];

  assign digit_two = estimate >= limit_two;
  assign digit_one = !digit_two && estimate >= limit_one;
  assign digit_zero = !digit_two && !digit_one && estimate >= limit_zero;
  assign digit_minus_one = !digit_two && !digit_one && !digit_zero && estimate >= limit_minus_one;

  // MULTIPLE AND CARRY-SAVE UPDATE
  // A positive digit subtracts, so its multiple is inverted and the missing
  // one goes into the free low bit of the carry vector.
  logic [WIDTH-1:0] multiple;
  logic subtract;
  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;

  always_comb begin
    unique case (1'b1)
      digit_two: multiple = ~{2'b00, divisor_reg, 1'b0};
      digit_one: multiple = ~{3'b000, divisor_reg};
      digit_zero: multiple = '0;
      digit_minus_one: multiple = {3'b000, divisor_reg};
      default: multiple = {2'b00, divisor_reg, 1'b0};
    endcase
  end

  assign subtract = digit_two || digit_one;
  assign next_sum = sum_shifted ^ carry_shifted ^ multiple;
  logic [WIDTH-1:0] majority;

  assign majority = (sum_shifted & carry_shifted) | (sum_shifted & multiple) | (carry_shifted & multiple);
  assign next_carry = {majority[WIDTH-2:0], subtract};

  // ON-THE-FLY CONVERSION
  logic [15:0] next_quotient;
  logic [15:0] next_quotient_minus;

  always_comb begin
    unique case (1'b1)
      digit_two: begin
        next_quotient = {quotient[13:0], 2'd2};
        next_quotient_minus = {quotient[13:0], 2'd1};
      end
      digit_one: begin
        next_quotient = {quotient[13:0], 2'd1};
        next_quotient_minus = {quotient[13:0], 2'd0};
      end
      digit_zero: begin
        next_quotient = {quotient[13:0], 2'd0};
        next_quotient_minus = {quotient_minus[13:0], 2'd3};
      end
      digit_minus_one: begin
        next_quotient = {quotient_minus[13:0], 2'd3};
        next_quotient_minus = {quotient_minus[13:0], 2'd2};
      end
      default: begin
        next_quotient = {quotient_minus[13:0], 2'd2};
        next_quotient_minus = {quotient_minus[13:0], 2'd1};
      end
    endcase
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (load) begin
      divisor_reg <= divisor;
      residual_sum <= WIDTH'(1) << 16;
      residual_carry <= '0;
      quotient <= '0;
      quotient_minus <= '1;
    end else if (steps_left != 0) begin
      residual_sum <= next_sum;
      residual_carry <= next_carry;
      quotient <= next_quotient[13:0];
      quotient_minus <= next_quotient_minus[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (steps_left == 4'd1) begin
      result <= next_quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      steps_left <= '0;
      done <= 1'b0;
    end else begin
      done <= steps_left == 4'd1;
      if (load) begin
        steps_left <= 4'(DIGITS);
      end else if (steps_left != 0) begin
        steps_left <= steps_left - 4'd1;
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  iqc_check_start u_check_start (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  // For a normalized divisor the result lies in [2^14, 2^15].
  always_ff @(posedge clk) begin
    if (reset_seen && rst === 1'b0 && clear === 1'b0) begin
      assert (!(load && steps_left != 0)) else $error("reciprocal loaded while busy");
    end
    if (reset_seen && rst === 1'b0 && done && divisor_reg[17]) begin
      assert (result >= 16'd16384 && result <= 16'd32768)
        else $error("reciprocal of %0d out of range: %0d", divisor_reg, result);
    end
  end
`endif

endmodule
