// Signed 22 x 18 multiplier with an accumulator, three register stages.
module iqc_ratio_mac (
  input  logic               clk,
  input  logic               issue,
  input  logic [1:0]         mode,         // what the product does, see MODES
  input  logic               negate,       // use -a b
  input  logic signed [21:0] a,
  input  logic signed [17:0] b,
  output logic signed [41:0] result        // valid three cycles after issue
);

  localparam int WIDTH = 42;

  // MODES
  localparam logic [1:0] MODE_SINGLE = 2'd0;   // result = p
  localparam logic [1:0] MODE_LOAD = 2'd1;     // accumulator = p, result kept
  localparam logic [1:0] MODE_ADD = 2'd2;      // result = accumulator + p

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // OPERANDS
  logic issued;
  logic [1:0] mode_reg;
  logic negate_reg;
  logic signed [21:0] a_reg;
  logic signed [17:0] b_reg;

  always_ff @(posedge clk) begin
    issued <= issue;
    mode_reg <= issue ? mode : MODE_SINGLE;
    negate_reg <= negate;
    a_reg <= a;
    b_reg <= b;
  end

  // BOOTH ROWS
  // Radix-4 digits of b select 0, +-a or +-2a, 24 bits a row. A negative
  // row is inverted and its +1 collected in the sparse row 9. Each row has
  // its sign bit inverted, and row 9 carries the constant that takes the
  // nine 2^23 offsets off again, so no row is sign-extended.
  localparam logic [WIDTH-1:0] SIGN_OFFSETS = 42'h35555800000;

  logic [19:0] padded;
  logic [WIDTH-1:0] rows [10];

  assign padded = {b_reg[17], b_reg, 1'b0};

  always_comb begin
    rows[9] = SIGN_OFFSETS;
    for (int k = 0; k < 9; k++) begin
      logic [2:0] triplet;
      logic one;
      logic two;
      logic negative;
      logic [23:0] magnitude;
      logic [23:0] partial;
      triplet = padded[2*k +: 3];
      one = triplet[1] ^ triplet[0];
      two = (triplet == 3'b100) || (triplet == 3'b011);
      negative = triplet[2] ^ negate_reg;
      if (one) begin
        magnitude = 24'(a_reg);
      end else if (two) begin
        magnitude = 24'(a_reg) << 1;
      end else begin
        magnitude = '0;
      end
      partial = negative ? ~magnitude : magnitude;
      rows[k] = WIDTH'({~partial[23], partial[22:0]}) << (2 * k);
      rows[9][2*k] = negative;
    end
  end

  // REDUCTION TO TWO ROWS
  logic [2*WIDTH-1:0] level1 [3];
  logic [2*WIDTH-1:0] level2 [2];
  logic [2*WIDTH-1:0] level3;
  logic [2*WIDTH-1:0] level4;
  logic [2*WIDTH-1:0] level5;
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;
  logic tree_valid;
  logic [1:0] tree_mode;

  assign level1[0] = compress(rows[0], rows[1], rows[2]);
  assign level1[1] = compress(rows[3], rows[4], rows[5]);
  assign level1[2] = compress(rows[6], rows[7], rows[8]);
  assign level2[0] = compress(level1[0][WIDTH-1:0], level1[0][2*WIDTH-1:WIDTH], level1[1][WIDTH-1:0]);
  assign level2[1] = compress(level1[1][2*WIDTH-1:WIDTH], level1[2][WIDTH-1:0], level1[2][2*WIDTH-1:WIDTH]);
  assign level3 = compress(level2[0][WIDTH-1:0], level2[0][2*WIDTH-1:WIDTH], rows[9]);
  assign level4 = compress(level3[WIDTH-1:0], level3[2*WIDTH-1:WIDTH], level2[1][WIDTH-1:0]);
  assign level5 = compress(level4[WIDTH-1:0], level4[2*WIDTH-1:WIDTH], level2[1][2*WIDTH-1:WIDTH]);

  always_ff @(posedge clk) begin
    tree_sum <= level5[WIDTH-1:0];
    tree_carry <= level5[2*WIDTH-1:WIDTH];
    tree_valid <= issued;
    tree_mode <= mode_reg;
  end

  // ACCUMULATE
  logic signed [WIDTH-1:0] accumulator;
  logic [WIDTH-1:0] addend;
  logic [2*WIDTH-1:0] merged;
  logic [WIDTH-1:0] total;

  assign addend = tree_mode == MODE_ADD ? accumulator : '0;
  assign merged = compress(tree_sum, tree_carry, addend);
  assign total = merged[WIDTH-1:0] + merged[2*WIDTH-1:WIDTH];

  always_ff @(posedge clk) begin
    if (tree_valid && tree_mode == MODE_LOAD) begin
      accumulator <= total;
    end
    if (tree_valid && tree_mode != MODE_LOAD) begin
      result <= total;
    end
  end

endmodule
