// Core register file with shadowed multi-word reads and clear-on-read flags.
module iqc_regfile
  import iqc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // PORT CROSSING
  input  logic                             core_req,        // from reg_clk
  input  logic                             held_write,      // from reg_clk, stable while core_req is high
  input  logic [7:0]                       held_addr,
  input  logic [31:0]                      held_wdata,
  output logic                             core_ack,
  output logic [31:0]                      core_rdata,

  // CONFIGURATION
  output logic                             estimate_enable,
  output logic [3:0]                       vote_threshold,
  output logic [31:0]                      det_threshold,
  output logic [CHAINS-1:0][31:0]          override_value,
  output logic [CHAINS-1:0]                override_en,

  // PACKET
  input  logic                             packet_start,
  input  logic                             packet_abort,
  output logic                             all_done,

  // CHAIN RESULTS
  input  logic [CHAINS-1:0][31:0]          status_estimate,
  input  logic [CHAINS-1:0][6:0]           status_tones,
  input  logic [CHAINS-1:0]                status_done,
  input  logic [CHAINS-1:0]                status_no_tone,
  input  logic [CHAINS-1:0][STF_TONES-1:0] peak_map,        // registered by the vote
  input  logic [CHAINS-1:0]                peak_any,
  input  logic [STF_TONES-1:0]             mask
);

  localparam logic [31:0] ID_VALUE = 32'h495143a0;
  localparam logic [31:0] DET_THRESHOLD_RESET = 32'h00000400;
  localparam logic [3:0]  VOTE_THRESHOLD_RESET = 4'd2;
  localparam logic [3:0]  NO_SHADOW = 4'hf;                 // an unmapped group

  // REQUEST SYNCHRONIZER
  logic req_seen;

  iqc_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_req),
    .q   (req_seen)
  );

  // SETTLE TIME
  // After a core reset no request is taken for 63 cycles. The port withdraws a
  // request within three reg_clk cycles of its acknowledge, so a request that
  // it caught before the reset is never performed twice, and the read data
  // that it is capturing do not change under it.
  logic [5:0] settle_count;
  logic       ready;

  assign ready = &settle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (!ready) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  // HANDSHAKE
  // The acknowledge waits three cycles after the access, by which time a
  // write has passed the mask and column registers into every chain's input
  // registers, whatever the ratio of the two clocks.
  logic       take;
  logic       busy;
  logic       access;
  logic [2:0] access_delay;

  assign take = req_seen && ready && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      access <= 1'b0;
      access_delay <= '0;
      core_ack <= 1'b0;
    end else begin
      access <= take;
      access_delay <= {access_delay[1:0], access};
      if (take) begin
        busy <= 1'b1;
      end else if (core_ack && !req_seen) begin
        busy <= 1'b0;
      end
      if (access_delay[2]) begin
        core_ack <= 1'b1;
      end else if (!req_seen) begin
        core_ack <= 1'b0;
      end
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
  logic [2:0] chain;
  logic       common_group;
  logic       chain_group;
  logic       read_access;
  logic       write_access;
  logic       write_control;
  logic       write_det_threshold;
  logic       status_read_clear;
  logic [CHAINS-1:0] write_override;
  logic [CHAINS-1:0] write_override_en;

  assign group = addr[7:4];
  assign slot = addr[3:0];
  assign chain = 3'(group - 4'd1);
  assign common_group = group == 4'd0;
  assign chain_group = group != 4'd0 && group <= 4'(CHAINS);
  assign read_access = access && !write;
  assign write_access = access && write;
  assign write_control = write_access && addr == 8'h01;
  assign write_det_threshold = write_access && addr == 8'h02;

  // The single read strobe that clears every sticky STATUS flag.
  assign status_read_clear = read_access && addr == 8'h03;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      write_override[c] = write_access && addr == 8'(8'h11 + 16 * c);
      write_override_en[c] = write_access && addr == 8'(8'h12 + 16 * c);
    end
  end

  // CONTROL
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
  logic det_threshold_enable;
  logic det_threshold_clk;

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

  // OVERRIDES
  for (genvar c = 0; c < CHAINS; c++) begin : gen_override
    logic        override_enable;
    logic        override_clk;
    logic [31:0] override_register;

    assign override_enable = write_override[c] || rst;

    iqc_clock_gate u_gate_override (
      .clk         (clk),
      .enable      (override_enable),
      .test_enable (scan_en),
      .gated_clk   (override_clk)
    );

    always_ff @(posedge override_clk) begin
      if (rst) begin
        override_register <= '0;
      end else begin
        override_register <= wdata;
      end
    end

    assign override_value[c] = override_register;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      override_en <= '0;
    end else begin
      for (int c = 0; c < CHAINS; c++) begin
        if (write_override_en[c]) begin
          override_en[c] <= wdata[0];
        end
      end
    end
  end

  // STATUS FLAGS
  // A flag that is set in the cycle of the clearing read stays set.
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] no_tone;
  logic              timing_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
      no_tone <= '0;
      timing_error <= 1'b0;
    end else begin
      done <= (done & ~{CHAINS{packet_start}}) | status_done;
      no_tone <= (no_tone & ~{CHAINS{status_read_clear}}) | status_no_tone;
      timing_error <= (timing_error && !status_read_clear) || packet_abort;
    end
  end

  assign all_done = &done;

  // SHADOW
  // One shadow serves the mask and every peak map. The tag is the group of
  // the value whose word 0 was read last.
  logic [STF_TONES-1:0] value;
  logic [63:0]          shadow;
  logic [3:0]           shadow_tag;
  logic                 shadow_load;
  logic                 shadow_clk;
  logic                 shadow_hit;

  assign value = common_group ? mask : peak_map[chain];
  assign shadow_load = read_access && slot == 4'd4 && (common_group || chain_group);
  assign shadow_hit = shadow_tag == group;

  iqc_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= value[95:32];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_tag <= NO_SHADOW;
    end else if (shadow_load) begin
      shadow_tag <= group;
    end
  end

  // READ MUX
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign status_word = {7'd0, timing_error, no_tone, peak_any, done};

  always_comb begin
    read_word = '0;
    if (common_group || chain_group) begin
      case (slot)
        4'd0: read_word = common_group ? ID_VALUE : status_estimate[chain];
        4'd1: read_word = common_group ? {24'd0, vote_threshold, 3'd0, estimate_enable} : override_value[chain];
        4'd2: read_word = common_group ? det_threshold : {31'd0, override_en[chain]};
        4'd3: read_word = common_group ? status_word : {25'd0, status_tones[chain]};
        4'd4: read_word = value[31:0];
        4'd5: read_word = shadow_hit ? shadow[31:0] : value[63:32];
        4'd6: read_word = shadow_hit ? shadow[63:32] : value[95:64];
        default: read_word = '0;
      endcase
    end
  end

  // READ DATA
  // No reset, so that a read acknowledged before a core reset still returns
  // its data.
  logic rdata_clk;

  iqc_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_word;
  end

  // ASSERTIONS
  acknowledge_after_access : assert property (@(posedge clk) disable iff (rst)
    $rose(core_ack) |-> $past(access, 4));

  one_access_per_request : assert property (@(posedge clk) disable iff (rst)
    access |-> !core_ack);

endmodule
