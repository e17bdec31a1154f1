// Broadcast registers of one column, shared by its south and north chains.
module iqc_top_column
  import iqc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 chain_rst_n_in,
  input  logic                 stf_start_in,
  input  logic                 ltf_start_in,
  input  logic                 abort_in,
  input  logic [STF_TONES-1:0] mask_in,
  output logic                 chain_rst_n,
  output logic                 seq_stf_start,
  output logic                 seq_ltf_start,
  output logic                 seq_abort,
  output logic [STF_TONES-1:0] avoid_mask
);

  // CHAIN RESET
  // Last stage of the release delay, so it takes no reset of its own.
  always_ff @(posedge clk) begin
    chain_rst_n <= chain_rst_n_in;
  end

  // COMMANDS AND MASK
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_stf_start <= 1'b0;
      seq_ltf_start <= 1'b0;
      seq_abort <= 1'b0;
      avoid_mask <= '0;
    end else begin
      seq_stf_start <= stf_start_in;
      seq_ltf_start <= ltf_start_in;
      seq_abort <= abort_in;
      avoid_mask <= mask_in;
    end
  end

endmodule
