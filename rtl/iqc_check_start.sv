// Start of a module's simulation checks, one edge after the first edge that takes its reset.
module iqc_check_start (
  input  logic clk,
  input  logic rst,
  output logic reset_seen
);

  // A random start state can hold rst low before the first reset, so the checks
  // wait for one. They wait one edge more, because disable iff reads its
  // condition after an edge and the check the values before it.
  logic reset_taken = 1'b0;
  logic seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_taken <= 1'b1;
    end
    seen <= reset_taken;
  end

  assign reset_seen = seen;

endmodule
