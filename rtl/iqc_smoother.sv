// Channel smoother: five taps across the LTF tones and the image factor, into memory C.
module iqc_smoother (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        start,
  input  logic [95:0] mask,
  output logic        rd_valid,
  output logic [8:0]  rd_bin,
  input  logic [63:0] rd_data,
  input  logic        rd_data_valid,
  output logic        c_ce,
  output logic        c_we,
  output logic [7:0]  c_addr,
  output logic [63:0] c_wdata,
  output logic        done,
  output logic        busy
);

  localparam logic [8:0] LAST_TONE = 9'd415;
  localparam logic [8:0] FIRST_BIN = 9'd262;   // k = -250
  localparam logic [7:0] MG_BASE = 8'd208;

  logic restart;

  assign restart = start | clear;

  // READ ISSUE
  // Bins step by 1 inside a subchannel, by 2 across k = 0 of a
  // subchannel and by 12 into the next subchannel.
  logic       reading;
  logic [8:0] read_bin;
  logic [8:0] read_tone;
  logic [5:0] read_position;      // 0 to 51 inside the subchannel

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
      read_tone <= read_tone + 9'd1;
      if (read_position == 6'd51) begin
        read_position <= '0;
        read_bin <= read_bin + 9'd12;
      end else begin
        read_position <= read_position + 6'd1;
        if (read_position == 6'd25) begin
          read_bin <= read_bin + 9'd2;
        end else begin
          read_bin <= read_bin + 9'd1;
        end
      end
    end
  end

  assign rd_valid = reading;
  assign rd_bin = read_bin;

  // READ RETURN
  // Words come back in the order read. The mask tone of LTF tone i steps
  // through the twelve STF tones of a subchannel in runs of 5, 4, 4, 4, 4,
  // 5, 5, 4, 4, 4, 4 and 5 tones.
  logic       receiving;
  logic       accept;
  logic [8:0] return_tone;
  logic [6:0] mask_tone;
  logic [3:0] mask_slot;          // mask tone inside the subchannel
  logic [2:0] mask_run;
  logic       long_run;

  assign accept = receiving & rd_data_valid & ~restart;
  assign long_run = (mask_slot == 4'd0) | (mask_slot == 4'd5) | (mask_slot == 4'd6) |
                    (mask_slot == 4'd11);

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
      mask_tone <= '0;
      mask_slot <= '0;
      mask_run <= '0;
    end else if (accept) begin
      return_tone <= return_tone + 9'd1;
      if (mask_run == (long_run ? 3'd4 : 3'd3)) begin
        mask_run <= '0;
        mask_tone <= mask_tone + 7'd1;
        mask_slot <= (mask_slot == 4'd11) ? 4'd0 : mask_slot + 4'd1;
      end else begin
        mask_run <= mask_run + 3'd1;
      end
    end
  end

  logic        arrived;
  logic        arrived_first;
  logic        arrived_early;     // tones 0 and 1 give no output yet
  logic        arrived_last;
  logic        arrived_flip;
  logic        arrived_product;   // sign product is -1
  logic        arrived_masked;
  logic [23:0] arrived_i;
  logic [23:0] arrived_q;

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
      arrived_first <= return_tone == 9'd0;
      arrived_early <= return_tone[8:1] == 8'd0;
      arrived_last <= return_tone == LAST_TONE;
      arrived_flip <= iqc_pkg::LTF_SIGN[return_tone];
      arrived_product <= iqc_pkg::LTF_PRODUCT_SIGN[return_tone];
      arrived_masked <= mask[mask_tone];
    end
  end

  // HELD INPUT WINDOW
  // Entry 4 is the newest. Tone 0 fills the whole window and two flush
  // steps repeat tone 415, which gives the replicated ends.
  logic signed [23:0] window_i [5];
  logic signed [23:0] window_q [5];
  logic signed [1:0]  window_p [5];
  logic signed [23:0] held_i;
  logic signed [23:0] held_q;
  logic signed [1:0]  held_p;
  logic [1:0]         flush;
  logic               shift;

  always_comb begin
    if (arrived_masked) begin
      held_i = arrived_first ? 24'sd0 : window_i[4];
      held_q = arrived_first ? 24'sd0 : window_q[4];
      held_p = arrived_first ? 2'sd0 : window_p[4];
    end else begin
      held_i = arrived_flip ? -$signed(arrived_i) : $signed(arrived_i);
      held_q = arrived_flip ? -$signed(arrived_q) : $signed(arrived_q);
      held_p = arrived_product ? -2'sd1 : 2'sd1;
    end
  end

  assign shift = arrived | (flush != 2'd0);

  always_ff @(posedge clk) begin
    if (arrived & arrived_first) begin
      for (int n = 0; n < 5; n++) begin
        window_i[n] <= held_i;
        window_q[n] <= held_q;
        window_p[n] <= held_p;
      end
    end else if (shift) begin
      for (int n = 0; n < 4; n++) begin
        window_i[n] <= window_i[n+1];
        window_q[n] <= window_q[n+1];
        window_p[n] <= window_p[n+1];
      end
      if (arrived) begin
        window_i[4] <= held_i;
        window_q[4] <= held_q;
        window_p[4] <= held_p;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      flush <= '0;
    end else if (arrived & arrived_last) begin
      flush <= 2'd2;
    end else if (flush != 2'd0) begin
      flush <= flush - 2'd1;
    end
  end

  // OUTPUT TONE TRACKING
  // STF tones sit at positions 2, 6, .., 22 and 29, 33, .., 49 of a subchannel.
  logic       window_valid;
  logic [8:0] output_tone;
  logic [5:0] output_position;
  logic       output_stf;
  logic [8:0] window_tone;
  logic       window_stf;
  logic       produce;

  assign produce = (arrived & ~arrived_early) | (flush != 2'd0);
  assign output_stf = (output_position < 6'd26) ?
                      ((output_position[1:0] == 2'd2) & (output_position <= 6'd22)) :
                      ((output_position[1:0] == 2'd1) & (output_position >= 6'd29) &
                       (output_position <= 6'd49));

  always_ff @(posedge clk) begin
    if (start) begin
      output_tone <= '0;
      output_position <= '0;
    end else if (produce) begin
      output_tone <= output_tone + 9'd1;
      output_position <= (output_position == 6'd51) ? 6'd0 : output_position + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      window_tone <= output_tone;
      window_stf <= output_stf;
    end
  end

  // FILTER
  logic signed [28:0] total_i;
  logic signed [28:0] total_q;
  logic signed [5:0]  factor;
  logic               total_valid;
  logic [8:0]         total_tone;
  logic               total_stf;

  function automatic logic signed [28:0] taps(input logic signed [23:0] outer_low,
                                              input logic signed [23:0] inner_low,
                                              input logic signed [23:0] centre,
                                              input logic signed [23:0] inner_high,
                                              input logic signed [23:0] outer_high);
    return 29'(outer_low) + 29'(outer_high) + (29'(inner_low) <<< 2) + (29'(inner_high) <<< 2) +
           (29'(centre) <<< 2) + (29'(centre) <<< 1) + 29'sd8;
  endfunction

  always_ff @(posedge clk) begin
    if (window_valid) begin
      total_i <= taps(window_i[0], window_i[1], window_i[2], window_i[3], window_i[4]);
      total_q <= taps(window_q[0], window_q[1], window_q[2], window_q[3], window_q[4]);
      factor <= 6'(window_p[0]) + 6'(window_p[4]) + (6'(window_p[1]) <<< 2) +
                (6'(window_p[3]) <<< 2) + (6'(window_p[2]) <<< 2) + (6'(window_p[2]) <<< 1);
      total_tone <= window_tone;
      total_stf <= window_stf;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      window_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      window_valid <= produce;
      total_valid <= window_valid;
    end
  end

  // SATURATION
  logic [15:0] smooth_i;
  logic [15:0] smooth_q;

  function automatic logic [15:0] saturate(input logic signed [28:0] total);
    if (total[28:19] == {10{total[28]}}) begin
      return total[19:4];
    end
    return total[28] ? 16'h8000 : 16'h7fff;
  endfunction

  assign smooth_i = saturate(total_i);
  assign smooth_q = saturate(total_q);

  // PAIRING
  // An odd tone completes a word of y. The mg word of an odd STF tone waits
  // for the next cycle without a y write, at most one.
  logic [31:0] even_tone;
  logic [5:0]  even_factor;
  logic [5:0]  stf_pair;
  logic        stf_odd;
  logic        factor_pending;
  logic [11:0] factor_word;
  logic [5:0]  factor_pair;
  logic        write_smooth;
  logic        write_factor;
  logic        new_factor;

  assign write_smooth = total_valid & total_tone[0];
  assign write_factor = factor_pending & ~write_smooth;
  assign new_factor = total_valid & total_stf & stf_odd;

  always_ff @(posedge clk) begin
    if (total_valid & ~total_tone[0]) begin
      even_tone <= {smooth_i, smooth_q};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stf_pair <= '0;
      stf_odd <= 1'b0;
    end else if (total_valid & total_stf) begin
      stf_odd <= ~stf_odd;
      if (stf_odd) begin
        stf_pair <= stf_pair + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid & total_stf & ~stf_odd) begin
      even_factor <= factor;
    end
    if (new_factor) begin
      factor_word <= {factor, even_factor};
      factor_pair <= stf_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      factor_pending <= 1'b0;
    end else begin
      factor_pending <= new_factor | (factor_pending & ~write_factor);
    end
  end

  // MEMORY C
  logic       write_enable;
  logic [7:0] write_address;
  logic [7:0] write_count;
  logic       finished;

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_smooth | write_factor;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
    end else if (write_smooth) begin
      write_address <= total_tone[8:1];
    end else if (write_factor) begin
      write_address <= MG_BASE + 8'(factor_pair);
    end
  end

  always_ff @(posedge clk) begin
    if (write_smooth) begin
      c_wdata <= {smooth_i, smooth_q, even_tone};
    end else if (write_factor) begin
      c_wdata <= {24'd0, 8'($signed(factor_word[11:6])), 24'd0, 8'($signed(factor_word[5:0]))};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_count <= '0;
    end else if (write_enable) begin
      write_count <= write_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      finished <= 1'b0;
    end else begin
      finished <= write_enable & (write_count == 8'd255);
    end
  end

  assign c_ce = write_enable;
  assign c_we = write_enable;
  assign c_addr = write_address;
  assign done = finished;
  assign busy = start | reading | receiving | arrived | (flush != 2'd0) | window_valid |
                total_valid | factor_pending | write_enable | finished;

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  iqc_check_start u_check_start (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  bin_order: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    rd_valid |-> rd_bin == iqc_pkg::tone_bin(iqc_pkg::ltf_tone_k(int'(read_tone))));
  mask_order: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    accept |-> int'(mask_tone) == iqc_pkg::ltf_mask_tone(int'(return_tone)));
  no_stray_return: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    rd_data_valid && !restart |-> receiving);
  flip_in_range: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    arrived && arrived_flip |-> arrived_i != 24'h800000 && arrived_q != 24'h800000);
  factor_slot: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    new_factor |-> !factor_pending || write_factor);
  idle_memory: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) !busy |-> !c_ce);
`endif

endmodule
