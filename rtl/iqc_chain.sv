// One receive chain with its training units, memories and compensator.
module iqc_chain (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  output logic [31:0] corrected_data,
  output logic        corrected_valid,

  input  logic        seq_stf_start,
  input  logic        seq_ltf_start,
  input  logic        seq_abort,

  output logic [95:0] peak_map,
  output logic        peak_any,
  input  logic [95:0] avoid_mask,

  input  logic [31:0] cfg_det_threshold,
  input  logic [31:0] cfg_override_value,
  input  logic        cfg_override_en,

  output logic [31:0] status_estimate,
  output logic [6:0]  status_tones,
  output logic        status_done,
  output logic        status_no_tone,
  output logic        status_gain_range,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic clk;
  logic rst;
  logic rst_n_sync;

  assign clk = core_clk;

  // RESET
  iqc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_sync)
  );

  // INPUT REGISTERS
  logic [31:0] sample;
  logic        sample_valid;
  logic        stf_mark;
  logic        ltf_mark;
  logic        packet_abort;
  logic [95:0] mask;
  logic [31:0] threshold;
  logic [31:0] override_value;
  logic        override_enable;

  always_ff @(posedge clk) begin
    sample <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      stf_mark <= 1'b0;
      ltf_mark <= 1'b0;
      packet_abort <= 1'b0;
      mask <= '0;
      threshold <= '0;
      override_value <= '0;
      override_enable <= 1'b0;
    end else begin
      sample_valid <= rx_valid;
      stf_mark <= seq_stf_start;
      ltf_mark <= seq_ltf_start;
      packet_abort <= seq_abort;
      mask <= avoid_mask;
      threshold <= cfg_det_threshold;
      override_value <= cfg_override_value;
      override_enable <= cfg_override_en;
    end
  end

  // CONTROLLER
  logic        clear;
  logic        averager_stf_start;
  logic        averager_ltf_start;
  logic        averager_stf_done;
  logic        averager_ltf_done;
  logic        fft_start;
  logic        fft_done;
  logic        detector_start;
  logic        detector_done;
  logic [95:0] pending_map;
  logic        smoother_start;
  logic        smoother_done;
  logic        ratio_start;
  logic        ratio_done;
  logic        ratio_no_tone;
  logic        ratio_gain_range;
  logic [31:0] ratio_estimate;
  logic [6:0]  ratio_tones;
  logic        detect_phase;
  logic        smooth_phase;
  logic        ratio_phase;
  logic [31:0] coefficient;

  iqc_chain_ctrl u_ctrl (
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .rst                (rst),
    .stf_mark           (stf_mark),
    .ltf_mark           (ltf_mark),
    .packet_abort       (packet_abort),
    .clear              (clear),
    .averager_stf_start (averager_stf_start),
    .averager_ltf_start (averager_ltf_start),
    .averager_stf_done  (averager_stf_done),
    .averager_ltf_done  (averager_ltf_done),
    .fft_start          (fft_start),
    .fft_done           (fft_done),
    .detector_start     (detector_start),
    .detector_done      (detector_done),
    .pending_map        (pending_map),
    .smoother_start     (smoother_start),
    .smoother_done      (smoother_done),
    .ratio_start        (ratio_start),
    .ratio_done         (ratio_done),
    .ratio_no_tone      (ratio_no_tone),
    .ratio_gain_range   (ratio_gain_range),
    .ratio_estimate     (ratio_estimate),
    .ratio_tones        (ratio_tones),
    .detect_phase       (detect_phase),
    .smooth_phase       (smooth_phase),
    .ratio_phase        (ratio_phase),
    .override_enable    (override_enable),
    .override_value     (override_value),
    .coefficient        (coefficient),
    .peak_map           (peak_map),
    .peak_any           (peak_any),
    .status_estimate    (status_estimate),
    .status_tones       (status_tones),
    .status_done        (status_done),
    .status_no_tone     (status_no_tone),
    .status_gain_range  (status_gain_range)
  );

  // CLOCK GATES
  // Each enable also covers the strobes into and out of the unit, so that a
  // start or clear reaches an idle unit and a done strobe is taken down again.
  logic averager_clk;
  logic fft_clk;
  logic detector_clk;
  logic smoother_clk;
  logic ratio_clk;
  logic averager_busy;
  logic fft_busy;
  logic detector_busy;
  logic smoother_busy;
  logic ratio_busy;
  logic load_valid;
  logic fft_rd_valid;
  logic averager_enable;
  logic fft_enable;
  logic detector_enable;
  logic smoother_enable;
  logic ratio_enable;

  assign averager_enable = rst || clear || averager_busy || averager_stf_start || averager_ltf_start
                           || averager_stf_done || averager_ltf_done;
  assign fft_enable = rst || clear || fft_busy || fft_start || fft_done || load_valid || fft_rd_valid;
  assign detector_enable = rst || clear || detector_busy || detector_start || detector_done;
  assign smoother_enable = rst || clear || smoother_busy || smoother_start || smoother_done;
  assign ratio_enable = rst || clear || ratio_busy || ratio_start || ratio_done;

  iqc_clock_gate u_gate_averager (
    .clk         (clk),
    .enable      (averager_enable),
    .test_enable (scan_en),
    .gated_clk   (averager_clk)
  );

  iqc_clock_gate u_gate_fft (
    .clk         (clk),
    .enable      (fft_enable),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  iqc_clock_gate u_gate_detector (
    .clk         (clk),
    .enable      (detector_enable),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  iqc_clock_gate u_gate_smoother (
    .clk         (clk),
    .enable      (smoother_enable),
    .test_enable (scan_en),
    .gated_clk   (smoother_clk)
  );

  iqc_clock_gate u_gate_ratio (
    .clk         (clk),
    .enable      (ratio_enable),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  // AVERAGER
  // The samples are delayed once more for the averager, because the marks
  // trail their sample by one cycle.
  logic [31:0] averager_sample;
  logic        averager_sample_valid;

  always_ff @(posedge clk) begin
    averager_sample <= sample;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      averager_sample_valid <= 1'b0;
    end else begin
      averager_sample_valid <= sample_valid;
    end
  end

  logic        a_ce;
  logic        a_we;
  logic [6:0]  a_addr;
  logic [63:0] a_wdata;
  logic [63:0] a_rdata;
  logic [8:0]  load_index;
  logic [63:0] load_data;
  logic        load_replicate;
  logic        load_accumulate;

  iqc_averager u_averager (
    .clk             (averager_clk),
    .rst             (rst),
    .clear           (clear),
    .sample          (averager_sample),
    .sample_valid    (averager_sample_valid),
    .stf_start       (averager_stf_start),
    .ltf_start       (averager_ltf_start),
    .stf_done        (averager_stf_done),
    .ltf_done        (averager_ltf_done),
    .busy            (averager_busy),
    .a_ce            (a_ce),
    .a_we            (a_we),
    .a_addr          (a_addr),
    .a_wdata         (a_wdata),
    .a_rdata         (a_rdata),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .load_data       (load_data),
    .load_replicate  (load_replicate),
    .load_accumulate (load_accumulate)
  );

  iqc_sram_128x64 u_sram_a (
    .clk   (averager_clk),
    .ce    (a_ce),
    .we    (a_we),
    .addr  (a_addr),
    .wdata (a_wdata),
    .rdata (a_rdata)
  );

  // TRAINING FFT
  logic [8:0]   fft_rd_bin;
  logic [63:0]  fft_rd_data;
  logic         fft_rd_data_valid;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [27:0]  bank_addr;
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata;

  iqc_fft u_fft (
    .clk             (fft_clk),
    .rst             (rst),
    .clear           (clear),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .load_data       (load_data),
    .load_replicate  (load_replicate),
    .load_accumulate (load_accumulate),
    .start           (fft_start),
    .done            (fft_done),
    .busy            (fft_busy),
    .rd_valid        (fft_rd_valid),
    .rd_bin          (fft_rd_bin),
    .rd_data         (fft_rd_data),
    .rd_data_valid   (fft_rd_data_valid),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata)
  );

  iqc_sram_128x64 u_sram_f0 (
    .clk   (fft_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[6:0]),
    .wdata (bank_wdata[63:0]),
    .rdata (bank_rdata[63:0])
  );

  iqc_sram_128x64 u_sram_f1 (
    .clk   (fft_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[13:7]),
    .wdata (bank_wdata[127:64]),
    .rdata (bank_rdata[127:64])
  );

  iqc_sram_128x64 u_sram_f2 (
    .clk   (fft_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[20:14]),
    .wdata (bank_wdata[191:128]),
    .rdata (bank_rdata[191:128])
  );

  iqc_sram_128x64 u_sram_f3 (
    .clk   (fft_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[27:21]),
    .wdata (bank_wdata[255:192]),
    .rdata (bank_rdata[255:192])
  );

  // FFT READ PORT
  // The detector owns the port in DETECT and the smoother in SMOOTH.
  logic        detector_rd_valid;
  logic [8:0]  detector_rd_bin;
  logic        smoother_rd_valid;
  logic [8:0]  smoother_rd_bin;

  assign fft_rd_valid = (detect_phase && detector_rd_valid) || (smooth_phase && smoother_rd_valid);
  assign fft_rd_bin = smooth_phase ? smoother_rd_bin : detector_rd_bin;

  // JAMMER DETECTOR
  logic        detector_s_ce;
  logic        detector_s_we;
  logic [6:0]  detector_s_addr;
  logic [63:0] detector_s_wdata;

  iqc_detector u_detector (
    .clk           (detector_clk),
    .rst           (rst),
    .clear         (clear),
    .start         (detector_start),
    .threshold     (threshold),
    .pending_map   (pending_map),
    .done          (detector_done),
    .busy          (detector_busy),
    .rd_valid      (detector_rd_valid),
    .rd_bin        (detector_rd_bin),
    .rd_data       (fft_rd_data),
    .rd_data_valid (fft_rd_data_valid && detect_phase),
    .s_ce          (detector_s_ce),
    .s_we          (detector_s_we),
    .s_addr        (detector_s_addr),
    .s_wdata       (detector_s_wdata)
  );

  // CHANNEL SMOOTHER
  logic        smoother_c_ce;
  logic        smoother_c_we;
  logic [7:0]  smoother_c_addr;
  logic [63:0] smoother_c_wdata;

  iqc_smoother u_smoother (
    .clk           (smoother_clk),
    .rst           (rst),
    .clear         (clear),
    .start         (smoother_start),
    .mask          (mask),
    .done          (smoother_done),
    .busy          (smoother_busy),
    .rd_valid      (smoother_rd_valid),
    .rd_bin        (smoother_rd_bin),
    .rd_data       (fft_rd_data),
    .rd_data_valid (fft_rd_data_valid && smooth_phase),
    .c_ce          (smoother_c_ce),
    .c_we          (smoother_c_we),
    .c_addr        (smoother_c_addr),
    .c_wdata       (smoother_c_wdata)
  );

  // RATIO ESTIMATOR
  logic        ratio_s_ce;
  logic [6:0]  ratio_s_addr;
  logic        ratio_c_ce;
  logic [7:0]  ratio_c_addr;
  logic [63:0] s_rdata;
  logic [63:0] c_rdata;

  iqc_ratio u_ratio (
    .clk         (ratio_clk),
    .test_enable (scan_en),
    .rst         (rst),
    .clear       (clear),
    .start       (ratio_start),
    .mask        (mask),
    .s_ce        (ratio_s_ce),
    .s_addr      (ratio_s_addr),
    .s_rdata     (s_rdata),
    .c_ce        (ratio_c_ce),
    .c_addr      (ratio_c_addr),
    .c_rdata     (c_rdata),
    .estimate    (ratio_estimate),
    .tones       (ratio_tones),
    .done        (ratio_done),
    .no_tone     (ratio_no_tone),
    .gain_range  (ratio_gain_range),
    .busy        (ratio_busy)
  );

  // MEMORY S
  // The detector writes S in DETECT and the ratio estimator reads it in RATIO.
  logic        s_ce;
  logic        s_we;
  logic [6:0]  s_addr;

  assign s_ce = (detect_phase && detector_s_ce) || (ratio_phase && ratio_s_ce);
  assign s_we = detect_phase && detector_s_we;
  assign s_addr = ratio_phase ? ratio_s_addr : detector_s_addr;

  iqc_sram_128x64 u_sram_s (
    .clk   (clk),
    .ce    (s_ce),
    .we    (s_we),
    .addr  (s_addr),
    .wdata (detector_s_wdata),
    .rdata (s_rdata)
  );

  // MEMORY C
  logic        c_ce;
  logic        c_we;
  logic [7:0]  c_addr;

  assign c_ce = (smooth_phase && smoother_c_ce) || (ratio_phase && ratio_c_ce);
  assign c_we = smooth_phase && smoother_c_we;
  assign c_addr = ratio_phase ? ratio_c_addr : smoother_c_addr;

  iqc_sram_256x64 u_sram_c (
    .clk   (clk),
    .ce    (c_ce),
    .we    (c_we),
    .addr  (c_addr),
    .wdata (smoother_c_wdata),
    .rdata (c_rdata)
  );

  // COMPENSATOR
  logic [31:0] corrected;
  logic        corrected_strobe;

  iqc_compensator u_compensator (
    .clk             (clk),
    .rst             (rst),
    .sample          (sample),
    .sample_valid    (sample_valid),
    .coefficient     (coefficient),
    .corrected       (corrected),
    .corrected_valid (corrected_strobe)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_data <= '0;
      corrected_valid <= 1'b0;
    end else begin
      corrected_valid <= corrected_strobe;
      if (corrected_strobe) begin
        corrected_data <= corrected;
      end
    end
  end

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
