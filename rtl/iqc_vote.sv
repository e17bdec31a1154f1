// Jammer vote of the eight committed peak maps into one avoidance mask.
module iqc_vote
  import iqc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic [CHAINS-1:0][STF_TONES-1:0] chain_peak_map,
  input  logic [CHAINS-1:0]                chain_peak_any,
  input  logic [3:0]                       threshold,        // CONTROL[7:4]
  output logic [CHAINS-1:0][STF_TONES-1:0] peak_map,         // registered copies
  output logic [CHAINS-1:0]                peak_any,
  output logic [STF_TONES-1:0]             mask
);

  // PEAK MAPS
  // The maps cross the die from every partition, so they are registered here
  // before any counting. These registers and the counts take no reset. The
  // chains clear their maps three edges after the top enters reset, and the
  // mask register stays in reset for at least twelve edges, which flushes them.
  always_ff @(posedge clk) begin
    peak_map <= chain_peak_map;
    peak_any <= chain_peak_any;
  end

  // COUNT PER TONE
  logic [STF_TONES-1:0][2:0] south_count;
  logic [STF_TONES-1:0][2:0] north_count;
  logic [STF_TONES-1:0][3:0] count;

  function automatic logic [2:0] count_row(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  always_comb begin
    for (int tone = 0; tone < STF_TONES; tone++) begin
      south_count[tone] = count_row({peak_map[3][tone], peak_map[2][tone], peak_map[1][tone], peak_map[0][tone]});
      north_count[tone] = count_row({peak_map[7][tone], peak_map[6][tone], peak_map[5][tone], peak_map[4][tone]});
    end
  end

  always_ff @(posedge clk) begin
    for (int tone = 0; tone < STF_TONES; tone++) begin
      count[tone] <= 4'(south_count[tone]) + 4'(north_count[tone]);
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

  // ASSERTIONS
  function automatic logic mirrored(input logic [STF_TONES-1:0] tones);
    for (int tone = 0; tone < STF_TONES / 2; tone++) begin
      if (tones[tone] != tones[STF_TONES - 1 - tone]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  mask_mirrored : assert property (@(posedge clk) disable iff (rst)
    mirrored(mask));

endmodule
