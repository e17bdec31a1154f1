// Training sequence, unit reset and status registers of one chain.
module iqc_chain_ctrl (
  input  logic        clk,
  input  logic        rst_n_sync,          // from the reset synchronizer
  output logic        rst,

  // SEQUENCER COMMANDS
  input  logic        stf_mark,
  input  logic        ltf_mark,
  input  logic        packet_abort,

  // UNIT HANDSHAKE
  output logic        clear,
  output logic        averager_stf_start,
  output logic        averager_ltf_start,
  input  logic        averager_stf_done,
  input  logic        averager_ltf_done,
  output logic        fft_start,
  input  logic        fft_done,
  output logic        detector_start,
  input  logic        detector_done,
  input  logic [95:0] pending_map,
  output logic        smoother_start,
  input  logic        smoother_done,
  output logic        ratio_start,
  input  logic        ratio_done,
  input  logic        ratio_no_tone,
  input  logic        ratio_gain_range,
  input  logic [31:0] ratio_estimate,
  input  logic [6:0]  ratio_tones,

  // SHARED PORT OWNERS
  output logic        detect_phase,
  output logic        smooth_phase,
  output logic        ratio_phase,

  // COEFFICIENT
  input  logic        override_enable,
  input  logic [31:0] override_value,
  output logic [31:0] coefficient,

  // STATUS
  output logic [95:0] peak_map,
  output logic        peak_any,
  output logic [31:0] status_estimate,
  output logic [6:0]  status_tones,
  output logic        status_done,
  output logic        status_no_tone,
  output logic        status_gain_range
);

  typedef enum logic [3:0] {
    IDLE,
    STF_AVERAGE,
    STF_FFT,
    DETECT,
    WAIT_LTF,
    LTF_ACCUMULATE,
    LTF_FFT,
    SMOOTH,
    RATIO
  } phase_t;

  phase_t phase;

  // UNIT RESET
  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

  // PHASE STEPS
  logic restart;
  logic stf_averaged;
  logic stf_transformed;
  logic detected;
  logic ltf_started;
  logic ltf_accumulated;
  logic ltf_transformed;
  logic smoothed;
  logic packet_finished;

  assign restart = stf_mark || packet_abort;
  assign stf_averaged = !restart && phase == STF_AVERAGE && averager_stf_done;
  assign stf_transformed = !restart && phase == STF_FFT && fft_done;
  assign detected = !restart && phase == DETECT && detector_done;
  assign ltf_started = !restart && phase == WAIT_LTF && ltf_mark;
  assign ltf_accumulated = !restart && phase == LTF_ACCUMULATE && averager_ltf_done;
  assign ltf_transformed = !restart && phase == LTF_FFT && fft_done;
  assign smoothed = !restart && phase == SMOOTH && smoother_done;
  assign packet_finished = !restart && phase == RATIO && ratio_done;

  // PHASE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else if (stf_mark) begin
      phase <= STF_AVERAGE;
    end else if (packet_abort) begin
      phase <= IDLE;
    end else if (stf_averaged) begin
      phase <= STF_FFT;
    end else if (stf_transformed) begin
      phase <= DETECT;
    end else if (detected) begin
      phase <= WAIT_LTF;
    end else if (ltf_started) begin
      phase <= LTF_ACCUMULATE;
    end else if (ltf_accumulated) begin
      phase <= LTF_FFT;
    end else if (ltf_transformed) begin
      phase <= SMOOTH;
    end else if (smoothed) begin
      phase <= RATIO;
    end else if (packet_finished) begin
      phase <= IDLE;
    end
  end

  // START AND CLEAR STROBES
  // Clear and the averager's starts leave in the cycle of the mark, so that
  // the averager sees them with the marked sample. The sample is delayed once
  // on its way to the averager to meet them.
  assign clear = restart;
  assign averager_stf_start = stf_mark;
  assign averager_ltf_start = ltf_started;

  // A start that meets a clear is dropped, so that no unit runs on after a restart.
  logic fft_queued;
  logic detector_queued;
  logic smoother_queued;
  logic ratio_queued;

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_queued <= 1'b0;
      detector_queued <= 1'b0;
      smoother_queued <= 1'b0;
      ratio_queued <= 1'b0;
    end else begin
      fft_queued <= stf_averaged || ltf_accumulated;
      detector_queued <= stf_transformed;
      smoother_queued <= ltf_transformed;
      ratio_queued <= smoothed;
    end
  end

  assign fft_start = fft_queued && !restart;
  assign detector_start = detector_queued && !restart;
  assign smoother_start = smoother_queued && !restart;
  assign ratio_start = ratio_queued && !restart;

  // SHARED PORT OWNERS
  assign detect_phase = phase == DETECT;
  assign smooth_phase = phase == SMOOTH;
  assign ratio_phase = phase == RATIO;

  // PEAK MAP
  // The map is taken only in WAIT_LTF, where the detector has finished.
  always_ff @(posedge clk) begin
    if (rst) begin
      peak_map <= '0;
      peak_any <= 1'b0;
    end else if (ltf_started) begin
      peak_map <= pending_map;
      peak_any <= |pending_map;
    end
  end

  // STATUS
  // An estimate whose gain left the window is dropped like a packet with no
  // tone, and the coefficient in effect stays.
  logic estimate_written;

  assign estimate_written = packet_finished && !ratio_no_tone && !ratio_gain_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_estimate <= '0;
      status_tones <= '0;
      status_done <= 1'b0;
      status_no_tone <= 1'b0;
      status_gain_range <= 1'b0;
    end else begin
      status_done <= packet_finished;
      status_no_tone <= packet_finished && ratio_no_tone;
      status_gain_range <= packet_finished && ratio_gain_range;
      if (estimate_written) begin
        status_estimate <= ratio_estimate;
        status_tones <= ratio_tones;
      end
    end
  end

  // COEFFICIENT IN EFFECT
  always_ff @(posedge clk) begin
    if (rst) begin
      coefficient <= '0;
    end else if (override_enable) begin
      coefficient <= override_value;
    end else begin
      coefficient <= status_estimate;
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

  // The sequencer accepts an LTF mark only where the STF results are complete.
  ltf_mark_waiting: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    ltf_mark && !restart |-> phase == WAIT_LTF)
    else $error("seq_ltf_start outside WAIT_LTF");
  marks_exclusive: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    !(stf_mark && ltf_mark));
`endif

endmodule
