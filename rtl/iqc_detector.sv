// Jammer detector: copies the STF tones into S and marks the tones above the power threshold.
module iqc_detector (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        start,
  input  logic [31:0] threshold,
  output logic        rd_valid,
  output logic [8:0]  rd_bin,
  input  logic [63:0] rd_data,
  input  logic        rd_data_valid,
  output logic        s_ce,
  output logic        s_we,
  output logic [6:0]  s_addr,
  output logic [63:0] s_wdata,
  output logic [95:0] pending_map,
  output logic        done,
  output logic        busy
);

  localparam logic [6:0] LAST_TONE = 7'd95;
  localparam logic [8:0] FIRST_BIN = 9'd264;   // k = -248

  logic restart;

  assign restart = start | clear;

  // READ ISSUE
  // Bins step by 4 inside a subchannel, by 8 across k = 0 of a
  // subchannel and by 16 into the next subchannel.
  logic       reading;
  logic [8:0] read_bin;
  logic [6:0] read_tone;
  logic [3:0] read_position;      // 0 to 11 inside the subchannel

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (restart) begin
      reading <= start;
    end else if (reading & (read_tone == LAST_TONE)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      read_bin <= FIRST_BIN;
      read_tone <= '0;
      read_position <= '0;
    end else if (reading) begin
      read_tone <= read_tone + 7'd1;
      if (read_position == 4'd11) begin
        read_position <= '0;
        read_bin <= read_bin + 9'd16;
      end else begin
        read_position <= read_position + 4'd1;
        if (read_position == 4'd5) begin
          read_bin <= read_bin + 9'd8;
        end else begin
          read_bin <= read_bin + 9'd4;
        end
      end
    end
  end

  assign rd_valid = reading;
  assign rd_bin = read_bin;

  // READ RETURN
  // Words come back in the order read, so a count of returns names the tone.
  logic        receiving;
  logic [6:0]  return_tone;
  logic        arrived;
  logic        arrived_last;
  logic [6:0]  arrived_tone;
  logic [23:0] arrived_i;
  logic [23:0] arrived_q;
  logic        accept;

  assign accept = receiving & rd_data_valid & ~restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
    end else if (restart) begin
      receiving <= start;
    end else if (accept & (return_tone == LAST_TONE)) begin
      receiving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      return_tone <= '0;
    end else if (accept) begin
      return_tone <= return_tone + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= 1'b0;
    end else begin
      arrived <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      arrived_i <= rd_data[55:32];
      arrived_q <= rd_data[23:0];
      arrived_last <= return_tone == LAST_TONE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived_tone <= '0;
    end else if (accept) begin
      arrived_tone <= return_tone;
    end
  end

  // MEMORY S
  assign s_ce = arrived;
  assign s_we = arrived;
  assign s_addr = arrived_tone;
  assign s_wdata = {32'($signed(arrived_i)), 32'($signed(arrived_q))};

  // TONE POWER
  // Each square of floor(R / 256) is split into 8-bit halves: x = 256 h + l
  // with h signed and l unsigned, x^2 = 2^16 h^2 + 2^9 h l + l^2.
  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic        [7:0]  low_i;
  logic        [7:0]  low_q;
  logic        [14:0] high_square_i;
  logic        [14:0] high_square_q;
  logic signed [16:0] cross_i;
  logic signed [16:0] cross_q;
  logic        [15:0] low_square_i;
  logic        [15:0] low_square_q;
  logic               products_valid;
  logic               products_last;

  assign high_i = arrived_i[23:16];
  assign high_q = arrived_q[23:16];
  assign low_i = arrived_i[15:8];
  assign low_q = arrived_q[15:8];

  always_ff @(posedge clk) begin
    if (arrived) begin
      high_square_i <= 15'(high_i * high_i);
      high_square_q <= 15'(high_q * high_q);
      cross_i <= high_i * $signed({1'b0, low_i});
      cross_q <= high_q * $signed({1'b0, low_q});
      low_square_i <= low_i * low_i;
      low_square_q <= low_q * low_q;
      products_last <= arrived_last;
    end
  end

  logic [30:0] square_i;
  logic [30:0] square_q;
  logic        squares_valid;
  logic        squares_last;

  always_ff @(posedge clk) begin
    if (products_valid) begin
      square_i[8:0] <= low_square_i[8:0];
      square_i[30:9] <= {high_square_i, low_square_i[15:9]} + 22'($signed(cross_i));
      square_q[8:0] <= low_square_q[8:0];
      square_q[30:9] <= {high_square_q, low_square_q[15:9]} + 22'($signed(cross_q));
      squares_last <= products_last;
    end
  end

  logic [31:0] power;
  logic        power_valid;
  logic        power_last;

  always_ff @(posedge clk) begin
    if (squares_valid) begin
      power <= {1'b0, square_i} + {1'b0, square_q};
      power_last <= squares_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      products_valid <= 1'b0;
      squares_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      products_valid <= arrived;
      squares_valid <= products_valid;
      power_valid <= squares_valid;
    end
  end

  // PEAK MAP
  // Tones shift in from the top, so tone 0 ends in bit 0.
  logic [95:0] peaks;
  logic        finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      peaks <= '0;
    end else if (power_valid) begin
      peaks <= {power > threshold, peaks[95:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      finished <= 1'b0;
    end else begin
      finished <= power_valid & power_last;
    end
  end

  assign pending_map = peaks;
  assign done = finished;
  assign busy = start | reading | receiving | arrived | products_valid | squares_valid |
                power_valid | finished;

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  iqc_check_start u_check_start (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  bin_order: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    rd_valid |-> rd_bin == iqc_pkg::tone_bin(iqc_pkg::stf_tone_k(int'(read_tone))));
  no_stray_return: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    rd_data_valid && !restart |-> receiving);
  idle_memory: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) !busy |-> !s_ce);
`endif

endmodule
