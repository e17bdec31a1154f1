// Output register of one chain's corrected samples.
module iqc_top_output (
  input  logic        clk,
  input  logic        unit_release,       // the column's release, one edge ahead of its reset
  input  logic        sync_rst_n,         // the column's synchronizer, low from the first edge of a core reset
  input  logic        scan_en,
  input  logic [31:0] corrected,
  input  logic        corrected_strobe,
  output logic [31:0] corrected_data,
  output logic        corrected_valid
);

  // RESET
  // The column's synchronizer asserts the reset from the first edge of a core
  // reset, because the chains can deliver samples for a few more cycles. The
  // local copy of the column's release ends it at edge 8.
  logic released;
  logic rst;

  always_ff @(posedge clk) begin
    released <= unit_release;
  end

  assign rst = !(sync_rst_n && released);

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_valid <= 1'b0;
    end else begin
      corrected_valid <= corrected_strobe;
    end
  end

  // DATA
  // The data hold between valid samples. The reset opens the gate so that the
  // port clears with the rest of the core domain.
  logic data_enable;
  logic data_clk;

  assign data_enable = corrected_strobe || rst;

  iqc_clock_gate u_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      corrected_data <= '0;
    end else begin
      corrected_data <= corrected;
    end
  end

endmodule
