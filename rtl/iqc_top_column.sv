// One column of the spine, serving chain COLUMN in the south row and chain COLUMN + 4 in the north row.
module iqc_top_column
  import iqc_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                      clk,
  input  logic                      core_rst_n,         // top port, asynchronous
  input  logic                      scan_en,
  input  logic                      scan_mode,

  // RESET
  input  logic                      release_in,         // from the west
  output logic                      release_out,        // to the east
  output logic                      rst,                // this column's top units
  output logic                      unit_release,       // one edge ahead of rst, for local copies
  output logic                      sync_rst_n,         // low from the first edge of a core reset
  output logic                      chain_rst_n,

  // COMMANDS
  input  logic                      stf_start_in,
  input  logic                      ltf_start_in,
  input  logic                      abort_in,
  output logic                      seq_stf_start,
  output logic                      seq_ltf_start,
  output logic                      seq_abort,

  // REGISTER BUS, EASTWARD
  input  logic                      bus_write_in,
  input  logic                      bus_read_in,
  input  logic [7:0]                bus_addr_in,
  input  logic [31:0]               bus_wdata_in,
  output logic                      bus_write,
  output logic                      bus_read,
  output logic [7:0]                bus_addr,
  output logic [31:0]               bus_wdata,

  // READ DATA, WESTWARD
  input  logic                      read_valid_in,
  input  logic [31:0]               read_data_in,
  output logic                      read_valid,
  output logic [31:0]               read_data,

  // VOTE
  input  logic [STF_TONES-1:0][3:0] count_in,           // from the west
  output logic [STF_TONES-1:0][3:0] count_out,
  input  logic [STF_TONES-1:0]      mask_in,            // from the east
  output logic [STF_TONES-1:0]      avoid_mask,

  // STATUS, WESTWARD
  input  logic [CHAINS-1:0]         done_in,
  input  logic [CHAINS-1:0]         no_estimate_in,
  input  logic [CHAINS-1:0]         peak_any_in,
  output logic [CHAINS-1:0]         done_out,
  output logic [CHAINS-1:0]         no_estimate_out,
  output logic [CHAINS-1:0]         peak_any_out,

  // CHAINS, SOUTH THEN NORTH
  input  logic [1:0][STF_TONES-1:0] peak_map,
  input  logic [1:0]                peak_any,
  input  logic [1:0][31:0]          status_estimate,
  input  logic [1:0][6:0]           status_tones,
  input  logic [1:0]                status_done,
  input  logic [1:0]                status_no_tone,
  input  logic [1:0]                status_gain_range,
  output logic [31:0]               cfg_det_threshold,
  output logic [1:0][31:0]          cfg_override_value,
  output logic [1:0]                cfg_override_en
);

  localparam int COLUMNS = CHAINS / 2;
  localparam bit EAST_END = COLUMN == COLUMNS - 1;
  localparam int PADS = COLUMNS - 1 - COLUMN;
  localparam int COUNT_BITS = $clog2(2 * COLUMN + 3);
  localparam logic [31:0] DET_THRESHOLD_RESET = 32'h00000400;

  // RESET
  // The release runs east through one spine register a column, so that it
  // reaches this column at edge 2 + COLUMN. The padding behind it brings every
  // chain port up at edge 5 and takes the column's reset away at edge 8, so
  // the assertion also arrives at every column in the same cycle, six edges
  // into a core reset. Only corrected_valid must fall at once, and the output
  // registers take the local synchronizer for that.
  logic [PADS+1:0] release_stage;                       // stage 0 is the spine register

  iqc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    release_stage <= {release_stage[PADS:0], release_in};
    rst <= !release_stage[PADS+1];
  end

  assign release_out = release_stage[0];
  assign chain_rst_n = release_stage[PADS];
  assign unit_release = release_stage[PADS+1];

  // COMMANDS
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_stf_start <= 1'b0;
      seq_ltf_start <= 1'b0;
      seq_abort <= 1'b0;
    end else begin
      seq_stf_start <= stf_start_in;
      seq_ltf_start <= ltf_start_in;
      seq_abort <= abort_in;
    end
  end

  // REGISTER BUS
  // Address and data hold until the next request, because the read return
  // passes this column several cycles after the request did.
  logic bus_load;
  logic bus_clk;

  assign bus_load = bus_write_in || bus_read_in;

  iqc_clock_gate u_gate_bus (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_addr <= bus_addr_in;
    bus_wdata <= bus_wdata_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_write <= 1'b0;
      bus_read <= 1'b0;
    end else begin
      bus_write <= bus_write_in;
      bus_read <= bus_read_in;
    end
  end

  // WRITE DECODE
  // The column's own writes are decoded as the request enters it, so that the
  // enables of its registers come from registers beside them.
  logic       write_det_threshold;
  logic [1:0] write_value;
  logic [1:0] write_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_det_threshold <= 1'b0;
      write_value <= '0;
      write_enable <= '0;
    end else begin
      write_det_threshold <= bus_write_in && bus_addr_in == 8'h02;
      for (int side = 0; side < 2; side++) begin
        write_value[side] <= bus_write_in && bus_addr_in == 8'(8'h11 + 16 * (COLUMN + side * COLUMNS));
        write_enable[side] <= bus_write_in && bus_addr_in == 8'(8'h12 + 16 * (COLUMN + side * COLUMNS));
      end
    end
  end

  // DETECTOR THRESHOLD
  // A copy of DET_THRESHOLD, written by the same bus writes as the register
  // file's own.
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
      cfg_det_threshold <= DET_THRESHOLD_RESET;
    end else begin
      cfg_det_threshold <= bus_wdata;
    end
  end

  // OVERRIDES
  for (genvar side = 0; side < 2; side++) begin : gen_override
    logic        value_enable;
    logic        value_clk;
    logic [31:0] value_register;
    logic        enable_register;

    assign value_enable = write_value[side] || rst;

    iqc_clock_gate u_gate_override (
      .clk         (clk),
      .enable      (value_enable),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      if (rst) begin
        value_register <= '0;
      end else begin
        value_register <= bus_wdata;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        enable_register <= 1'b0;
      end else if (write_enable[side]) begin
        enable_register <= bus_wdata[0];
      end
    end

    assign cfg_override_value[side] = value_register;
    assign cfg_override_en[side] = enable_register;
  end

  // GAIN RANGE
  // TONES(c) bit 8 tells whether the chain's last packet ended with its
  // estimate refused for the gain range. Every status_done loads it.
  logic [1:0] gain_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_range <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (status_done[side]) begin
          gain_range[side] <= status_gain_range[side];
        end
      end
    end
  end

  // READBACK
  logic read_capture;

  assign read_capture = EAST_END ? bus_read : read_valid_in;

  iqc_top_readback #(
    .COLUMN (COLUMN)
  ) u_readback (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .load            (bus_load),
    .addr_in         (bus_addr_in),
    .capture         (read_capture),
    .read_data_in    (read_data_in),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .peak_map        (peak_map),
    .status_estimate (status_estimate),
    .status_tones    (status_tones),
    .gain_range      (gain_range),
    .override_value  (cfg_override_value),
    .override_en     (cfg_override_en)
  );

  // VOTE COUNT
  // The count of every tone so far runs east, one column a cycle. It needs no
  // reset, because the chains clear their maps while the mask register is in
  // reset.
  logic [STF_TONES-1:0][COUNT_BITS-1:0] count;

  always_ff @(posedge clk) begin
    for (int tone = 0; tone < STF_TONES; tone++) begin
      count[tone] <= COUNT_BITS'(count_in[tone]) + COUNT_BITS'(peak_map[0][tone]) + COUNT_BITS'(peak_map[1][tone]);
    end
  end

  always_comb begin
    for (int tone = 0; tone < STF_TONES; tone++) begin
      count_out[tone] = 4'(count[tone]);
    end
  end

  // MASK
  // The east end votes and its mask register serves the east column's chains.
  // Every other column takes the mask from its eastern neighbour.
  if (EAST_END) begin : gen_east_end
    logic write_control;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_control <= 1'b0;
      end else begin
        write_control <= bus_write_in && bus_addr_in == 8'h01;
      end
    end

    iqc_vote u_vote (
      .clk             (clk),
      .rst             (rst),
      .count           (count_out),
      .threshold_write (write_control),
      .threshold_data  (bus_wdata[7:4]),
      .mask            (avoid_mask)
    );
  end else begin : gen_mask_return
    // A copy of the eastern neighbour's mask. It needs no reset, because the
    // mask register at the east end is reset for at least six edges, which
    // flushes the three copies long before the chains leave reset.
    logic [STF_TONES-1:0] mask_register;

    always_ff @(posedge clk) begin
      mask_register <= mask_in;
    end

    assign avoid_mask = mask_register;
  end

  // STATUS
  // Done and no-estimate strobes and peak_any run west, one column a cycle.
  // A chain has no estimate when it used no tone or refused its estimate for
  // the gain range. Bits of chains west of this column stay 0 and need no
  // register.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_status
    localparam int HOME = chain % COLUMNS;
    localparam int SIDE = chain / COLUMNS;

    if (HOME == COLUMN) begin : gen_own
      logic [2:0] flags;

      always_ff @(posedge clk) begin
        if (rst) begin
          flags <= '0;
        end else begin
          flags <= {status_done[SIDE], status_no_tone[SIDE] || status_gain_range[SIDE], peak_any[SIDE]};
        end
      end

      assign {done_out[chain], no_estimate_out[chain], peak_any_out[chain]} = flags;
    end else if (HOME > COLUMN) begin : gen_passed
      logic [2:0] flags;

      always_ff @(posedge clk) begin
        if (rst) begin
          flags <= '0;
        end else begin
          flags <= {done_in[chain], no_estimate_in[chain], peak_any_in[chain]};
        end
      end

      assign {done_out[chain], no_estimate_out[chain], peak_any_out[chain]} = flags;
    end else begin : gen_west
      assign {done_out[chain], no_estimate_out[chain], peak_any_out[chain]} = 3'b000;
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

  one_bus_strobe : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    !(bus_write && bus_read));
`endif

endmodule
