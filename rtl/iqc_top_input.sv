// Input register of one chain's samples.
module iqc_top_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  output logic [31:0] sample,
  output logic        sample_valid
);

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= rx_valid;
    end
  end

  // DATA
  // Only valid samples clock the data flops, and the chain ignores the rest.
  logic data_clk;

  iqc_clock_gate u_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sample <= rx_data;
  end

endmodule
