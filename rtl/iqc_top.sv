// Howlite-IQC top: eight chain partitions, the spine columns that serve them, sequencer and register file.
module iqc_top
  import iqc_pkg::*;
(
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  // SAMPLES AND TIMING
  input  logic [255:0] rx_data,
  input  logic [7:0]   rx_valid,
  input  logic         timing_pkt_detect,
  input  logic         timing_ltf_start,
  output logic [255:0] corrected_data,
  output logic [7:0]   corrected_valid,

  // REGISTER PORT
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  localparam int COLUMNS = CHAINS / 2;

  // CORE RESET
  // The synchronizer output goes only to flops: the west release delay and
  // column 0's spine register. Stage k of the delay rises at edge k + 2,
  // counting from the first edge at which core_rst_n is sampled high. The last
  // stage also falls at the first edge of a reset, so the sequencer and the
  // register file are in reset from the second edge of a reset up to edge 7.
  localparam int RELEASE_STAGES = 6;

  logic                      core_rst_n_sync;
  logic [RELEASE_STAGES-1:0] release_delay;
  logic                      core_rst;

  iqc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    release_delay[RELEASE_STAGES-2:0] <= {release_delay[RELEASE_STAGES-3:0], core_rst_n_sync};
    release_delay[RELEASE_STAGES-1] <= core_rst_n_sync && release_delay[RELEASE_STAGES-2];
  end

  assign core_rst = !release_delay[RELEASE_STAGES-1];

  // REGISTER PORT RESET
  // One register after the synchronizer, so that the port leaves reset at the
  // third edge after reg_rst_n is sampled high. The port combines the two.
  logic reg_rst_n_sync;
  logic reg_release;

  iqc_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  always_ff @(posedge reg_clk) begin
    reg_release <= reg_rst_n_sync;
  end

  // SEQUENCER
  logic estimate_enable;
  logic all_done;
  logic packet_start;
  logic packet_ltf_start;
  logic packet_abort;

  iqc_sequencer u_sequencer (
    .clk           (core_clk),
    .rst           (core_rst),
    .enable        (estimate_enable),
    .sample_valid  (rx_valid[0]),
    .pkt_detect    (timing_pkt_detect),
    .ltf_start     (timing_ltf_start),
    .all_done      (all_done),
    .seq_stf_start (packet_start),
    .seq_ltf_start (packet_ltf_start),
    .seq_abort     (packet_abort)
  );

  // SPINE
  // Index 0 of each eastward array is the source at the west end, and index
  // col + 1 the output of column col. Westward arrays are the other way round,
  // with index COLUMNS tied off at the east end.
  logic [COLUMNS:0]                     spine_release;
  logic [COLUMNS:0]                     bus_write;
  logic [COLUMNS:0]                     bus_read;
  logic [COLUMNS:0][7:0]                bus_addr;
  logic [COLUMNS:0][31:0]               bus_wdata;
  logic [COLUMNS:0][STF_TONES-1:0][3:0] vote_count;
  logic [COLUMNS:0]                     read_valid;
  logic [COLUMNS:0][31:0]               read_data;
  logic [COLUMNS:0][STF_TONES-1:0]      column_mask;
  logic [COLUMNS:0][CHAINS-1:0]         status_done;
  logic [COLUMNS:0][CHAINS-1:0]         status_no_estimate;
  logic [COLUMNS:0][CHAINS-1:0]         status_peak_any;

  assign spine_release[0] = core_rst_n_sync;
  assign vote_count[0] = '0;
  assign read_valid[COLUMNS] = 1'b0;
  assign read_data[COLUMNS] = '0;
  assign column_mask[COLUMNS] = '0;
  assign status_done[COLUMNS] = '0;
  assign status_no_estimate[COLUMNS] = '0;
  assign status_peak_any[COLUMNS] = '0;

  // REGISTER FILE
  logic        core_req;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  iqc_regfile u_regfile (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .core_req           (core_req),
    .held_write         (held_write),
    .held_addr          (held_addr),
    .held_wdata         (held_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .bus_write          (bus_write[0]),
    .bus_read           (bus_read[0]),
    .bus_addr           (bus_addr[0]),
    .bus_wdata          (bus_wdata[0]),
    .read_valid         (read_valid[0]),
    .read_data          (read_data[0]),
    .estimate_enable    (estimate_enable),
    .packet_start       (packet_start),
    .packet_ltf_start   (packet_ltf_start),
    .packet_abort       (packet_abort),
    .all_done           (all_done),
    .status_done        (status_done[0]),
    .status_no_estimate (status_no_estimate[0]),
    .peak_any           (status_peak_any[0]),
    .mask               (column_mask[0])
  );

  // REGISTER PORT
  iqc_csr_port u_csr_port (
    .clk        (reg_clk),
    .rst_n_sync (reg_rst_n_sync),
    .released   (reg_release),
    .scan_en    (scan_en),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .core_req   (core_req),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  // COLUMNS
  // Chain results and settings per column, south chain first.
  logic [CHAINS-1:0][STF_TONES-1:0] chain_peak_map;
  logic [CHAINS-1:0]                chain_peak_any;
  logic [CHAINS-1:0][31:0]          chain_estimate;
  logic [CHAINS-1:0][6:0]           chain_tones;
  logic [CHAINS-1:0]                chain_done;
  logic [CHAINS-1:0]                chain_no_tone;
  logic [CHAINS-1:0]                chain_gain_range;

  logic [COLUMNS-1:0]               column_rst;
  logic [COLUMNS-1:0]               column_unit_release;
  logic [COLUMNS-1:0]               column_sync_rst_n;
  logic [COLUMNS-1:0]               column_rst_n;
  logic [COLUMNS-1:0]               column_stf_start;
  logic [COLUMNS-1:0]               column_ltf_start;
  logic [COLUMNS-1:0]               column_abort;
  logic [COLUMNS-1:0][31:0]         column_det_threshold;
  logic [COLUMNS-1:0][1:0][31:0]    column_override_value;
  logic [COLUMNS-1:0][1:0]          column_override_en;

  for (genvar col = 0; col < COLUMNS; col++) begin : gen_column
    iqc_top_column #(
      .COLUMN (col)
    ) u_column (
      .clk                (core_clk),
      .core_rst_n         (core_rst_n),
      .scan_en            (scan_en),
      .scan_mode          (scan_mode),
      .release_in         (spine_release[col]),
      .release_out        (spine_release[col+1]),
      .rst                (column_rst[col]),
      .unit_release       (column_unit_release[col]),
      .sync_rst_n         (column_sync_rst_n[col]),
      .chain_rst_n        (column_rst_n[col]),
      .stf_start_in       (packet_start),
      .ltf_start_in       (packet_ltf_start),
      .abort_in           (packet_abort),
      .seq_stf_start      (column_stf_start[col]),
      .seq_ltf_start      (column_ltf_start[col]),
      .seq_abort          (column_abort[col]),
      .bus_write_in       (bus_write[col]),
      .bus_read_in        (bus_read[col]),
      .bus_addr_in        (bus_addr[col]),
      .bus_wdata_in       (bus_wdata[col]),
      .bus_write          (bus_write[col+1]),
      .bus_read           (bus_read[col+1]),
      .bus_addr           (bus_addr[col+1]),
      .bus_wdata          (bus_wdata[col+1]),
      .read_valid_in      (read_valid[col+1]),
      .read_data_in       (read_data[col+1]),
      .read_valid         (read_valid[col]),
      .read_data          (read_data[col]),
      .count_in           (vote_count[col]),
      .count_out          (vote_count[col+1]),
      .mask_in            (column_mask[col+1]),
      .avoid_mask         (column_mask[col]),
      .done_in            (status_done[col+1]),
      .no_estimate_in     (status_no_estimate[col+1]),
      .peak_any_in        (status_peak_any[col+1]),
      .done_out           (status_done[col]),
      .no_estimate_out    (status_no_estimate[col]),
      .peak_any_out       (status_peak_any[col]),
      .peak_map           ({chain_peak_map[col+COLUMNS], chain_peak_map[col]}),
      .peak_any           ({chain_peak_any[col+COLUMNS], chain_peak_any[col]}),
      .status_estimate    ({chain_estimate[col+COLUMNS], chain_estimate[col]}),
      .status_tones       ({chain_tones[col+COLUMNS], chain_tones[col]}),
      .status_done        ({chain_done[col+COLUMNS], chain_done[col]}),
      .status_no_tone     ({chain_no_tone[col+COLUMNS], chain_no_tone[col]}),
      .status_gain_range  ({chain_gain_range[col+COLUMNS], chain_gain_range[col]}),
      .cfg_det_threshold  (column_det_threshold[col]),
      .cfg_override_value (column_override_value[col]),
      .cfg_override_en    (column_override_en[col])
    );
  end

  // INPUT REGISTERS
  logic [CHAINS-1:0][31:0] sample;
  logic [CHAINS-1:0]       sample_valid;

  for (genvar c = 0; c < CHAINS; c++) begin : gen_input
    iqc_top_input u_input (
      .clk          (core_clk),
      .rst          (column_rst[c % COLUMNS]),
      .scan_en      (scan_en),
      .rx_data      (rx_data[32*c+31:32*c]),
      .rx_valid     (rx_valid[c]),
      .sample       (sample[c]),
      .sample_valid (sample_valid[c])
    );
  end

  // CHAINS
  // Column c holds u_chain<c> in the south row and u_chain<c+4> in the north
  // row. Each scan chain of the column runs through the south partition first.
  logic [CHAINS-1:0][31:0] chain_corrected;
  logic [CHAINS-1:0]       chain_corrected_valid;
  logic [CHAINS-1:0][3:0]  chain_scan_out;

  iqc_chain u_chain0 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[0]),
    .rx_data            (sample[0]),
    .rx_valid           (sample_valid[0]),
    .corrected_data     (chain_corrected[0]),
    .corrected_valid    (chain_corrected_valid[0]),
    .seq_stf_start      (column_stf_start[0]),
    .seq_ltf_start      (column_ltf_start[0]),
    .seq_abort          (column_abort[0]),
    .peak_map           (chain_peak_map[0]),
    .peak_any           (chain_peak_any[0]),
    .avoid_mask         (column_mask[0]),
    .cfg_det_threshold  (column_det_threshold[0]),
    .cfg_override_value (column_override_value[0][0]),
    .cfg_override_en    (column_override_en[0][0]),
    .status_estimate    (chain_estimate[0]),
    .status_tones       (chain_tones[0]),
    .status_done        (chain_done[0]),
    .status_no_tone     (chain_no_tone[0]),
    .status_gain_range  (chain_gain_range[0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (chain_scan_out[0])
  );

  iqc_chain u_chain1 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[1]),
    .rx_data            (sample[1]),
    .rx_valid           (sample_valid[1]),
    .corrected_data     (chain_corrected[1]),
    .corrected_valid    (chain_corrected_valid[1]),
    .seq_stf_start      (column_stf_start[1]),
    .seq_ltf_start      (column_ltf_start[1]),
    .seq_abort          (column_abort[1]),
    .peak_map           (chain_peak_map[1]),
    .peak_any           (chain_peak_any[1]),
    .avoid_mask         (column_mask[1]),
    .cfg_det_threshold  (column_det_threshold[1]),
    .cfg_override_value (column_override_value[1][0]),
    .cfg_override_en    (column_override_en[1][0]),
    .status_estimate    (chain_estimate[1]),
    .status_tones       (chain_tones[1]),
    .status_done        (chain_done[1]),
    .status_no_tone     (chain_no_tone[1]),
    .status_gain_range  (chain_gain_range[1]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (chain_scan_out[1])
  );

  iqc_chain u_chain2 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[2]),
    .rx_data            (sample[2]),
    .rx_valid           (sample_valid[2]),
    .corrected_data     (chain_corrected[2]),
    .corrected_valid    (chain_corrected_valid[2]),
    .seq_stf_start      (column_stf_start[2]),
    .seq_ltf_start      (column_ltf_start[2]),
    .seq_abort          (column_abort[2]),
    .peak_map           (chain_peak_map[2]),
    .peak_any           (chain_peak_any[2]),
    .avoid_mask         (column_mask[2]),
    .cfg_det_threshold  (column_det_threshold[2]),
    .cfg_override_value (column_override_value[2][0]),
    .cfg_override_en    (column_override_en[2][0]),
    .status_estimate    (chain_estimate[2]),
    .status_tones       (chain_tones[2]),
    .status_done        (chain_done[2]),
    .status_no_tone     (chain_no_tone[2]),
    .status_gain_range  (chain_gain_range[2]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (chain_scan_out[2])
  );

  iqc_chain u_chain3 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[3]),
    .rx_data            (sample[3]),
    .rx_valid           (sample_valid[3]),
    .corrected_data     (chain_corrected[3]),
    .corrected_valid    (chain_corrected_valid[3]),
    .seq_stf_start      (column_stf_start[3]),
    .seq_ltf_start      (column_ltf_start[3]),
    .seq_abort          (column_abort[3]),
    .peak_map           (chain_peak_map[3]),
    .peak_any           (chain_peak_any[3]),
    .avoid_mask         (column_mask[3]),
    .cfg_det_threshold  (column_det_threshold[3]),
    .cfg_override_value (column_override_value[3][0]),
    .cfg_override_en    (column_override_en[3][0]),
    .status_estimate    (chain_estimate[3]),
    .status_tones       (chain_tones[3]),
    .status_done        (chain_done[3]),
    .status_no_tone     (chain_no_tone[3]),
    .status_gain_range  (chain_gain_range[3]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (chain_scan_out[3])
  );

  iqc_chain u_chain4 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[0]),
    .rx_data            (sample[4]),
    .rx_valid           (sample_valid[4]),
    .corrected_data     (chain_corrected[4]),
    .corrected_valid    (chain_corrected_valid[4]),
    .seq_stf_start      (column_stf_start[0]),
    .seq_ltf_start      (column_ltf_start[0]),
    .seq_abort          (column_abort[0]),
    .peak_map           (chain_peak_map[4]),
    .peak_any           (chain_peak_any[4]),
    .avoid_mask         (column_mask[0]),
    .cfg_det_threshold  (column_det_threshold[0]),
    .cfg_override_value (column_override_value[0][1]),
    .cfg_override_en    (column_override_en[0][1]),
    .status_estimate    (chain_estimate[4]),
    .status_tones       (chain_tones[4]),
    .status_done        (chain_done[4]),
    .status_no_tone     (chain_no_tone[4]),
    .status_gain_range  (chain_gain_range[4]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (chain_scan_out[0]),
    .scan_out           (chain_scan_out[4])
  );

  iqc_chain u_chain5 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[1]),
    .rx_data            (sample[5]),
    .rx_valid           (sample_valid[5]),
    .corrected_data     (chain_corrected[5]),
    .corrected_valid    (chain_corrected_valid[5]),
    .seq_stf_start      (column_stf_start[1]),
    .seq_ltf_start      (column_ltf_start[1]),
    .seq_abort          (column_abort[1]),
    .peak_map           (chain_peak_map[5]),
    .peak_any           (chain_peak_any[5]),
    .avoid_mask         (column_mask[1]),
    .cfg_det_threshold  (column_det_threshold[1]),
    .cfg_override_value (column_override_value[1][1]),
    .cfg_override_en    (column_override_en[1][1]),
    .status_estimate    (chain_estimate[5]),
    .status_tones       (chain_tones[5]),
    .status_done        (chain_done[5]),
    .status_no_tone     (chain_no_tone[5]),
    .status_gain_range  (chain_gain_range[5]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (chain_scan_out[1]),
    .scan_out           (chain_scan_out[5])
  );

  iqc_chain u_chain6 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[2]),
    .rx_data            (sample[6]),
    .rx_valid           (sample_valid[6]),
    .corrected_data     (chain_corrected[6]),
    .corrected_valid    (chain_corrected_valid[6]),
    .seq_stf_start      (column_stf_start[2]),
    .seq_ltf_start      (column_ltf_start[2]),
    .seq_abort          (column_abort[2]),
    .peak_map           (chain_peak_map[6]),
    .peak_any           (chain_peak_any[6]),
    .avoid_mask         (column_mask[2]),
    .cfg_det_threshold  (column_det_threshold[2]),
    .cfg_override_value (column_override_value[2][1]),
    .cfg_override_en    (column_override_en[2][1]),
    .status_estimate    (chain_estimate[6]),
    .status_tones       (chain_tones[6]),
    .status_done        (chain_done[6]),
    .status_no_tone     (chain_no_tone[6]),
    .status_gain_range  (chain_gain_range[6]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (chain_scan_out[2]),
    .scan_out           (chain_scan_out[6])
  );

  iqc_chain u_chain7 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[3]),
    .rx_data            (sample[7]),
    .rx_valid           (sample_valid[7]),
    .corrected_data     (chain_corrected[7]),
    .corrected_valid    (chain_corrected_valid[7]),
    .seq_stf_start      (column_stf_start[3]),
    .seq_ltf_start      (column_ltf_start[3]),
    .seq_abort          (column_abort[3]),
    .peak_map           (chain_peak_map[7]),
    .peak_any           (chain_peak_any[7]),
    .avoid_mask         (column_mask[3]),
    .cfg_det_threshold  (column_det_threshold[3]),
    .cfg_override_value (column_override_value[3][1]),
    .cfg_override_en    (column_override_en[3][1]),
    .status_estimate    (chain_estimate[7]),
    .status_tones       (chain_tones[7]),
    .status_done        (chain_done[7]),
    .status_no_tone     (chain_no_tone[7]),
    .status_gain_range  (chain_gain_range[7]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (chain_scan_out[3]),
    .scan_out           (chain_scan_out[7])
  );

  // OUTPUT REGISTERS
  for (genvar c = 0; c < CHAINS; c++) begin : gen_output
    iqc_top_output u_output (
      .clk              (core_clk),
      .unit_release     (column_unit_release[c % COLUMNS]),
      .sync_rst_n       (column_sync_rst_n[c % COLUMNS]),
      .scan_en          (scan_en),
      .corrected        (chain_corrected[c]),
      .corrected_strobe (chain_corrected_valid[c]),
      .corrected_data   (corrected_data[32*c+31:32*c]),
      .corrected_valid  (corrected_valid[c])
    );
  end

  // SCAN
  // Chains 16 to 18 run through the top's own registers once they are stitched.
  for (genvar col = 0; col < COLUMNS; col++) begin : gen_scan
    assign scan_out[4*col+3:4*col] = chain_scan_out[col+COLUMNS];
  end

  assign scan_out[18:16] = '0;

endmodule
