// Register port on reg_clk, handing each request to the core register file.
module iqc_csr_port (
  input  logic        clk,
  input  logic        rst_n_sync,     // reset synchronizer, low from the first edge of a port reset
  input  logic        released,       // the synchronizer one edge later
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // CORE CROSSING
  output logic        core_req,       // level, to a synchronizer on core_clk
  output logic        held_write,     // held while core_req is high
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_ack,       // level from core_clk
  input  logic [31:0] core_rdata      // stable while core_ack is high
);

  // RESET
  // The synchronizer asserts the reset at once, so that csr_ack and csr_rdata
  // clear at the first edge of a port reset, and the register ends it one edge
  // after the synchronizer does.
  logic rst;

  assign rst = !(rst_n_sync && released);

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_seen;

  iqc_sync u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // HANDSHAKE
  // A new request waits until the core has dropped the acknowledge of the
  // previous one, so that a late acknowledge is never taken for it.
  logic take;
  logic finish;

  assign take = csr_req && !core_req && !csr_ack && !ack_seen;
  assign finish = core_req && ack_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_req <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      if (take) begin
        core_req <= 1'b1;
      end else if (finish) begin
        core_req <= 1'b0;
      end
      if (finish) begin
        csr_ack <= 1'b1;
      end else if (!csr_req) begin
        csr_ack <= 1'b0;
      end
    end
  end

  // HELD REQUEST
  // No reset, so that a port reset cannot change an address or data word that
  // the core is still reading.
  logic held_clk;

  iqc_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= csr_write;
    held_addr <= csr_addr;
    held_wdata <= csr_wdata;
  end

  // READ DATA
  logic rdata_load;
  logic rdata_enable;
  logic rdata_clk;

  assign rdata_load = finish && !held_write;
  assign rdata_enable = rdata_load || rst;

  iqc_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= core_rdata;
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

  request_or_acknowledge : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    !(core_req && csr_ack));

  acknowledge_after_request : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    $rose(csr_ack) |-> $past(core_req));
`endif

endmodule
