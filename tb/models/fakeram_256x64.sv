// Simulation model of the fakeram_256x64 SRAM macro with replacing writes.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // POWER-UP CONTENTS
  initial begin
    for (int row = 0; row < 256; row++) begin
      mem[row] = {$urandom(), $urandom()};
    end
    rd_out = {$urandom(), $urandom()};
  end

  // ACCESS
  // A write leaves the output undefined, and a cycle without ce holds it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {$urandom(), $urandom()};
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
