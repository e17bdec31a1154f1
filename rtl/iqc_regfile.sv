// Core register file: global registers, clear-on-read flags and the core side of the register port.
module iqc_regfile
  import iqc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // PORT CROSSING
  input  logic                 core_req,           // from reg_clk
  input  logic                 held_write,         // from reg_clk, stable while core_req is high
  input  logic [7:0]           held_addr,
  input  logic [31:0]          held_wdata,
  output logic                 core_ack,
  output logic [31:0]          core_rdata,

  // REGISTER BUS TO THE COLUMNS
  output logic                 bus_write,
  output logic                 bus_read,
  output logic [7:0]           bus_addr,
  output logic [31:0]          bus_wdata,
  input  logic                 read_valid,         // read return from column 0
  input  logic [31:0]          read_data,

  // CONTROL
  output logic                 estimate_enable,

  // PACKET
  input  logic                 packet_start,
  input  logic                 packet_ltf_start,
  input  logic                 packet_abort,
  output logic                 all_done,

  // CHAIN STATUS FROM COLUMN 0
  input  logic [CHAINS-1:0]    status_done,
  input  logic [CHAINS-1:0]    status_no_estimate, // no tone used, or gain out of range
  input  logic [CHAINS-1:0]    peak_any,
  input  logic [STF_TONES-1:0] mask               // column 0's avoid_mask register
);

  localparam int COLUMNS = CHAINS / 2;
  localparam logic [31:0] ID_VALUE = 32'h495143a0;
  localparam logic [31:0] DET_THRESHOLD_RESET = 32'h00000400;
  localparam logic [3:0]  VOTE_THRESHOLD_RESET = 4'd2;
  localparam logic [3:0]  NO_SHADOW = 4'hf;        // an unmapped group

  // The acknowledge waits for the longest pipeline, a CONTROL write: four bus
  // registers east, the vote's threshold copy and mask register, three column
  // registers back west and chain 0's input register.
  localparam int ACK_WAIT = 2 * COLUMNS + 1;

  // New peak results reach the register file from the last column when the
  // accepted LTF mark has passed the column's command register, the chain's
  // input and peak registers, the column's status register and the status
  // registers of the columns west of it.
  localparam int PEAK_DELAY = COLUMNS + 3;

  // REQUEST SYNCHRONIZER
  // The synchronizer and the acknowledge stay out of the core reset. An
  // acknowledge that rose before a reset then stays high until the port has
  // withdrawn the request, so that the request is never taken again. Both
  // settle from the port's reset state, in which core_req is low.
  logic req_seen;

  iqc_sync u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_req),
    .q   (req_seen)
  );

  // HANDSHAKE
  // A reset only stops new requests. The acknowledge rises last at the edge
  // before the reset and falls only once the synchronized request is low.
  logic       take;
  logic       busy;
  logic       access;
  logic [3:0] ack_wait;

  assign take = req_seen && !core_ack && !busy && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      access <= 1'b0;
      ack_wait <= '0;
    end else begin
      access <= take;
      if (take) begin
        busy <= 1'b1;
      end else if (core_ack) begin
        busy <= 1'b0;
      end
      if (access) begin
        ack_wait <= 4'(ACK_WAIT);
      end else if (ack_wait != '0) begin
        ack_wait <= ack_wait - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && ack_wait == 4'd1) begin
      core_ack <= 1'b1;
    end else if (!req_seen) begin
      core_ack <= 1'b0;
    end
  end

  // REQUEST CAPTURE
  logic        request_clk;
  logic        write;
  logic [7:0]  addr;
  logic [31:0] wdata;

  iqc_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= held_write;
    addr <= held_addr;
    wdata <= held_wdata;
  end

  // DECODE
  logic [3:0] group;
  logic [3:0] slot;
  logic       read_access;
  logic       write_access;
  logic       write_control;
  logic       write_det_threshold;
  (* keep *)
  logic       status_read_clear;

  assign group = addr[7:4];
  assign slot = addr[3:0];
  assign read_access = access && !write;
  assign write_access = access && write;
  assign write_control = write_access && addr == 8'h01;
  assign write_det_threshold = write_access && addr == 8'h02;

  // The single read strobe that clears every sticky STATUS flag. It is kept
  // by name, so that a later flag can be joined to it with spare gates.
  assign status_read_clear = read_access && addr == 8'h03;

  // REGISTER BUS
  // Every access goes east to the columns, which hold the chain registers.
  assign bus_write = write_access;
  assign bus_read = read_access;
  assign bus_addr = addr;
  assign bus_wdata = wdata;

  // CONTROL
  logic [3:0] vote_threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_enable <= 1'b1;
      vote_threshold <= VOTE_THRESHOLD_RESET;
    end else if (write_control) begin
      estimate_enable <= wdata[0];
      vote_threshold <= wdata[7:4];
    end
  end

  // DETECTOR THRESHOLD
  logic [31:0] det_threshold;
  logic        det_threshold_enable;
  logic        det_threshold_clk;

  assign det_threshold_enable = write_det_threshold || rst;

  iqc_clock_gate u_gate_det_threshold (
    .clk         (clk),
    .enable      (det_threshold_enable),
    .test_enable (scan_en),
    .gated_clk   (det_threshold_clk)
  );

  always_ff @(posedge det_threshold_clk) begin
    if (rst) begin
      det_threshold <= DET_THRESHOLD_RESET;
    end else begin
      det_threshold <= wdata;
    end
  end

  // STATUS FLAGS
  // A flag that is set in the cycle of the clearing read stays set.
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] no_estimate;
  logic              timing_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
      no_estimate <= '0;
      timing_error <= 1'b0;
    end else begin
      done <= (done & ~{CHAINS{packet_start}}) | status_done;
      no_estimate <= (no_estimate & ~{CHAINS{status_read_clear}}) | status_no_estimate;
      timing_error <= (timing_error && !status_read_clear) || packet_abort;
    end
  end

  assign all_done = &done;

  // PEAK RESULTS
  // peak_update is high in the one cycle in which the peak_any of every chain
  // from an accepted LTF mark is at this unit's input, and loads the STATUS
  // field. An abort or a restart commits no map and sends no strobe.
  logic [PEAK_DELAY-2:0] peak_delay;
  logic                  peak_update;
  logic [CHAINS-1:0]     peak_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_delay <= '0;
      peak_update <= 1'b0;
      peak_status <= '0;
    end else begin
      peak_delay <= {peak_delay[PEAK_DELAY-3:0], packet_ltf_start};
      peak_update <= peak_delay[PEAK_DELAY-2];
      if (peak_update) begin
        peak_status <= peak_any;
      end
    end
  end

  // SHADOW
  // This shadow serves the mask, and each column has one for its own peak
  // maps. The tag is the group of the value whose word 0 was read last.
  logic [63:0] shadow;
  logic [3:0]  shadow_tag;
  logic        shadow_load;
  logic        shadow_clk;
  logic        shadow_hit;

  assign shadow_load = read_access && addr == 8'h04;
  assign shadow_hit = shadow_tag == 4'd0;

  iqc_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= mask[95:32];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_tag <= NO_SHADOW;
    end else if (read_access && slot == 4'd4 && group <= 4'(CHAINS)) begin
      shadow_tag <= group;
    end
  end

  // READ MUX
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign status_word = {7'd0, timing_error, no_estimate, peak_status, done};

  always_comb begin
    case (addr)
      8'h00: read_word = ID_VALUE;
      8'h01: read_word = {24'd0, vote_threshold, 3'd0, estimate_enable};
      8'h02: read_word = det_threshold;
      8'h03: read_word = status_word;
      8'h04: read_word = mask[31:0];
      8'h05: read_word = shadow_hit ? shadow[31:0] : mask[63:32];
      8'h06: read_word = shadow_hit ? shadow[63:32] : mask[95:64];
      default: read_word = '0;
    endcase
  end

  // READ DATA
  // The access loads the global registers, and the return from the columns
  // is added later by OR. No reset, so that a read acknowledged before a core
  // reset still returns its data.
  logic rdata_enable;
  logic rdata_clk;

  assign rdata_enable = read_access || read_valid;

  iqc_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (read_access) begin
      core_rdata <= read_word;
    end else begin
      core_rdata <= core_rdata | read_data;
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

  acknowledge_after_access : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    $rose(core_ack) |-> $past(access, ACK_WAIT + 1));

  one_access_per_request : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    access |-> !core_ack);

  return_while_waiting : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    read_valid |-> ack_wait != '0);

  // A change of peak_any outside the strobe's delay would be lost to STATUS.
  peak_any_before_update : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    $changed(peak_any) |-> |{peak_delay, peak_update});
`endif

endmodule
