// East end of the jammer vote: threshold, mirror tones and the mask register.
module iqc_vote
  import iqc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [STF_TONES-1:0][3:0] count,              // peak maps of all eight chains, per tone
  input  logic                      threshold_write,    // CONTROL write on the register bus
  input  logic [3:0]                threshold_data,     // CONTROL[7:4] of that write
  output logic [STF_TONES-1:0]      mask
);

  localparam logic [3:0] THRESHOLD_RESET = 4'd2;

  // THRESHOLD
  // A copy of CONTROL[7:4], written by the same bus writes as the register
  // file's own, so that no register file output crosses the die to the vote.
  logic [3:0] threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= THRESHOLD_RESET;
    end else if (threshold_write) begin
      threshold <= threshold_data;
    end
  end

  // THRESHOLD AND MIRROR
  logic [STF_TONES-1:0] voted;

  always_comb begin
    for (int tone = 0; tone < STF_TONES; tone++) begin
      voted[tone] = count[tone] >= threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= '0;
    end else begin
      for (int tone = 0; tone < STF_TONES; tone++) begin
        mask[tone] <= voted[tone] || voted[STF_TONES - 1 - tone];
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

  function automatic logic mirrored(input logic [STF_TONES-1:0] tones);
    for (int tone = 0; tone < STF_TONES / 2; tone++) begin
      if (tones[tone] != tones[STF_TONES - 1 - tone]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  mask_mirrored : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    mirrored(mask));
`endif

endmodule
