// Reset synchronizer with asynchronous assertion and release on the second edge.
module iqc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  // These are the only asynchronously cleared flops of the design.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan mode hands the reset pin straight to the logic so that it stays controllable.
  assign rst_n_out = scan_mode ? rst_n_in : held;

endmodule
