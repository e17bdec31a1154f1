// Four-state testbench that checks no control output of iqc_top is unknown after reset.
module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.8929;
  localparam real REG_PERIOD = 10.0;
  localparam int CHAINS = 8;
  localparam int SAMPLES = 40;
  localparam int ACK_TIMEOUT = 40;

  // PORTS
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [255:0] rx_data = '0;
  logic [7:0]   rx_valid = '0;
  logic         timing_pkt_detect = 1'b0;
  logic         timing_ltf_start = 1'b0;
  logic [255:0] corrected_data;
  logic [7:0]   corrected_valid;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  iqc_top dut (
    .core_clk          (core_clk),
    .reg_clk           (reg_clk),
    .core_rst_n        (core_rst_n),
    .reg_rst_n         (reg_rst_n),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .timing_pkt_detect (timing_pkt_detect),
    .timing_ltf_start  (timing_ltf_start),
    .corrected_data    (corrected_data),
    .corrected_valid   (corrected_valid),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // RESULTS
  int unknown = 0;
  int outputs_checked = 0;
  int registers_read = 0;
  bit watching = 1'b0;

  function automatic void miss(input string what);
    unknown++;
    if (unknown <= 20) begin
      $display("UNKNOWN at %0.3f ns: %s", $realtime, what);
    end
  endfunction

  // CONTROL OUTPUTS
  // Once the resets have ended, every control output must be known at every edge.
  always @(posedge core_clk) begin
    if (watching) begin
      outputs_checked++;
      if ($isunknown(corrected_valid)) begin
        miss($sformatf("corrected_valid = %b", corrected_valid));
      end
      if ($isunknown(csr_ack)) begin
        miss("csr_ack");
      end
      if ($isunknown(scan_out)) begin
        miss($sformatf("scan_out = %b", scan_out));
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (corrected_valid[c] === 1'b1 && $isunknown(corrected_data[32*c +: 32])) begin
          miss($sformatf("corrected_data of chain %0d with corrected_valid", c));
        end
      end
    end
  end

  // REGISTER PORT
  task automatic reg_read(input logic [7:0] addr);
    int waited;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = addr;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (csr_ack !== 1'b1) begin
      miss($sformatf("no acknowledge for address %02h (csr_ack = %b)", addr, csr_ack));
    end else if ($isunknown(csr_rdata)) begin
      miss($sformatf("address %02h read %h", addr, csr_rdata));
    end
    registers_read++;
    @(negedge reg_clk);
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < ACK_TIMEOUT);
  endtask

  // SEQUENCE
  // Assertions are off until both resets have ended, because the unit resets
  // are still unknown at the first edges and every assertion would see them.
  initial begin
    $assertoff(0, dut);
    repeat (8) @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    repeat (16) @(posedge core_clk);
    watching = 1'b1;
    $asserton(0, dut);

    // Reset values, straight after both resets.
    if ($isunknown(corrected_data)) begin
      miss("corrected_data after reset");
    end
    if ($isunknown(csr_rdata)) begin
      miss("csr_rdata after reset");
    end

    // Every mapped register, the chains' status and peak maps among them.
    for (int addr = 0; addr <= 6; addr++) begin
      reg_read(8'(addr));
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int offset = 0; offset <= 6; offset++) begin
        reg_read(8'(16 * c + 16 + offset));
      end
    end

    // A short stream, so that the compensators run on the reset coefficient.
    for (int n = 0; n < SAMPLES; n++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        rx_data[32*c +: 32] = 32'h0123_4567 * (n + 1) + 32'(c);
      end
      rx_valid = '1;
      @(negedge core_clk);
      rx_valid = '0;
      repeat (5) @(negedge core_clk);
    end
    repeat (20) @(posedge core_clk);
    reg_read(8'h03);

    if (unknown == 0) begin
      $display("xprop: PASS, %0d registers read and control outputs known at %0d edges after reset",
               registers_read, outputs_checked);
      $finish;
    end
    $display("xprop: FAIL, %0d unknown values after reset", unknown);
    $fatal(1, "unknown values after reset");
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("xprop: FAIL, the sequence did not finish");
    $fatal(1, "watchdog");
  end

endmodule
