// Smoke testbench of one chain partition on a case of the reference model.
module chain_tb;

  localparam int SPEC_GAP = 7;           // least cycles between valid samples
  localparam int MAX_GAPS = 16;          // entries of the +gaps pattern
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_LINES = 1024;
  localparam int BLOCK = 26;             // expect lines a packet outcome
  localparam int LATENCY = 4;            // rx port to corrected port
  localparam int RELEASE = 3;            // first accepted edge after core_rst_n
  localparam int VOTE_DELAY = 5;         // cycles from the commit to the new mask
  localparam int FIRST_LTF = 1024;
  localparam int LAST_LTF = 1536;
  localparam int BUSY_CYCLES = 4032;     // last LTF sample to the end of the packet, at most
  localparam int COEF_DEADLINE = 4480;   // last LTF sample to the coefficient in effect

  // CLOCK
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic        core_rst_n = 1'b0;
  logic [31:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic [31:0] corrected_data;
  logic        corrected_valid;
  logic        seq_stf_start = 1'b0;
  logic        seq_ltf_start = 1'b0;
  logic        seq_abort = 1'b0;
  logic [95:0] peak_map;
  logic        peak_any;
  logic [95:0] avoid_mask = '0;
  logic [31:0] cfg_det_threshold = '0;
  logic [31:0] cfg_override_value = '0;
  logic        cfg_override_en = 1'b0;
  logic [31:0] status_estimate;
  logic [6:0]  status_tones;
  logic        status_done;
  logic        status_no_tone;
  logic        status_gain_range;
  logic [3:0]  scan_out;

  iqc_chain dut (
    .core_clk           (clk),
    .core_rst_n         (core_rst_n),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .corrected_data     (corrected_data),
    .corrected_valid    (corrected_valid),
    .seq_stf_start      (seq_stf_start),
    .seq_ltf_start      (seq_ltf_start),
    .seq_abort          (seq_abort),
    .peak_map           (peak_map),
    .peak_any           (peak_any),
    .avoid_mask         (avoid_mask),
    .cfg_det_threshold  (cfg_det_threshold),
    .cfg_override_value (cfg_override_value),
    .cfg_override_en    (cfg_override_en),
    .status_estimate    (status_estimate),
    .status_tones       (status_tones),
    .status_done        (status_done),
    .status_no_tone     (status_no_tone),
    .status_gain_range  (status_gain_range),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (4'b0000),
    .scan_out           (scan_out)
  );

  // RESULTS
  int cycle = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // SAMPLE SPACING
  string gap_text;
  int gaps [MAX_GAPS];
  int gap_count = 0;

  // +gaps=7,8 gives the cycles from one valid sample to the next, repeated
  // from the case's first sample (7 when not given). The sequencer's command
  // goes out one cycle after its sample, so a gap needs two cycles at least.
  function automatic void parse_gaps(input string text);
    int start;
    start = 0;
    gap_count = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == ",") begin
        if (k == start || gap_count == MAX_GAPS) begin
          $fatal(1, "+gaps=%s: give 1 to %0d cycle counts separated by commas", text, MAX_GAPS);
        end
        gaps[gap_count] = text.substr(start, k - 1).atoi();
        if (gaps[gap_count] < 2) begin
          $fatal(1, "+gaps=%s: every gap must be 2 cycles or more", text);
        end
        gap_count++;
        start = k + 1;
      end
    end
  endfunction

  // CASE FILES
  string case_dir;
  int chain_index;
  int threshold;
  logic [259:0] stim [MAX_SAMPLES];
  logic [95:0] expect_line [MAX_LINES];
  int samples;
  int expect_lines;

  function automatic int read_hex(input string path, input bit wide);
    int file;
    int count;
    string line;
    logic [259:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      void'($sscanf(line, "%h", value));
      if (wide) begin
        stim[count] = value;
      end else begin
        expect_line[count] = value[95:0];
      end
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  // COMPENSATOR REFERENCE
  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] compensate(input logic [31:0] sample, input logic [31:0] weight);
    longint a;
    longint b;
    longint wi;
    longint wq;
    longint image_i;
    longint image_q;
    a = longint'($signed(sample[31:16]));
    b = longint'($signed(sample[15:0]));
    wi = longint'($signed(weight[31:16]));
    wq = longint'($signed(weight[15:0]));
    image_i = (wi * a + wq * b + 16384) >>> 15;
    image_q = (wq * a - wi * b + 16384) >>> 15;
    return {saturate(a - image_i), saturate(b - image_q)};
  endfunction

  // Tones used under a mask
  function automatic int used_tones(input logic [95:0] mask);
    int count;
    count = 0;
    for (int t = 0; t < 96; t++) begin
      if (!mask[t] && !mask[95 - t]) begin
        count++;
      end
    end
    return count;
  endfunction

  // OUTPUT SCOREBOARD
  // Inputs change and outputs are looked at on the falling edge. An input set
  // there is sampled at rising edge number cycle + 1.
  logic [31:0] expected_data [$];
  int expected_edge [$];
  logic [31:0] coefficient_model = '0;
  logic [31:0] estimate_model = '0;
  bit override_model = 1'b0;
  logic [31:0] override_value_model = '0;
  bit accept_samples = 1'b0;
  int outputs_seen = 0;
  int latency_min = 0;
  int latency_max = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (corrected_valid) begin
      if (expected_data.size() == 0) begin
        check(1'b0, "corrected_valid with no sample pending");
      end else begin
        logic [31:0] data;
        int edge_in;
        data = expected_data.pop_front();
        edge_in = expected_edge.pop_front();
        check(cycle == edge_in + LATENCY, $sformatf("latency %0d", cycle - edge_in));
        check(corrected_data == data, $sformatf("corrected %08x, expected %08x", corrected_data, data));
        if (outputs_seen == 0 || cycle - edge_in < latency_min) begin
          latency_min = cycle - edge_in;
        end
        if (outputs_seen == 0 || cycle - edge_in > latency_max) begin
          latency_max = cycle - edge_in;
        end
        outputs_seen++;
      end
    end
  end

  // Spacing of the case stream's valid samples
  bit in_stream = 1'b0;
  int stream_first_edge = -1;
  int stream_last_edge = -1;
  int stream_samples = 0;
  int gap_min = 0;
  int gap_max = 0;

  // Set at a status_done that changes the coefficient, until a sample comes
  // whose correction tells the new coefficient from the old one
  bit switch_pending = 1'b0;
  logic [31:0] coefficient_before = '0;
  int switch_outcome = 0;
  int ltf_last_edge = -1;

  // Called on the falling edge that sets the inputs for rising edge cycle + 1
  task automatic present(input logic [31:0] data, input bit valid);
    rx_data = data;
    rx_valid = valid;
    if (valid && accept_samples) begin
      expected_data.push_back(compensate(data, coefficient_model));
      expected_edge.push_back(cycle + 1);
      if (switch_pending && compensate(data, coefficient_model) != compensate(data, coefficient_before)) begin
        switch_pending = 1'b0;
        $display("outcome %0d: first sample that only the new coefficient explains entered %0d %s",
                 switch_outcome, cycle + 1 - ltf_last_edge, "cycles after the last LTF sample");
      end
    end
    if (valid && in_stream) begin
      if (stream_samples > 0) begin
        if (stream_samples == 1 || cycle + 1 - stream_last_edge < gap_min) begin
          gap_min = cycle + 1 - stream_last_edge;
        end
        if (stream_samples == 1 || cycle + 1 - stream_last_edge > gap_max) begin
          gap_max = cycle + 1 - stream_last_edge;
        end
      end else begin
        stream_first_edge = cycle + 1;
      end
      stream_last_edge = cycle + 1;
      stream_samples++;
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    if (status_done) begin
      estimate_model = status_estimate;
    end
    if (!override_model && estimate_model != coefficient_model) begin
      coefficient_before = coefficient_model;
      switch_pending = 1'b1;
    end
    coefficient_model = override_model ? override_value_model : estimate_model;
  endtask

  // BENCH SEQUENCER
  // Follows the sequencer of the reference model, so that the outcomes come
  // in the order of the expect file.
  typedef enum {SEQ_IDLE, SEQ_TRAINING, SEQ_BUSY} sequencer_t;

  sequencer_t sequencer = SEQ_IDLE;
  int detect_at = 0;
  int outcome = 0;
  int done_pending = 0;
  int done_outcome = 0;
  int ltf_last_sample = -1;
  int sample_edge = 0;
  int commit_cycle = -1;
  int abort_cycle = -1;
  int mask_cycle = -1;
  int checked_outcome = 0;
  int worst_coef_cycles = 0;
  int done_count = 0;
  int abort_count = 0;
  int restart_count = 0;
  int gain_range_count = 0;

  function automatic logic [95:0] block_line(input int block, input int offset);
    return expect_line[block * BLOCK + offset];
  endfunction

  // Held results after an outcome against its expect block
  task automatic check_results(input int block, input string when);
    logic [95:0] map;
    logic [31:0] word;
    logic [6:0] tones;
    map = block_line(block, 16 + chain_index);
    word = block_line(block, chain_index)[31:0];
    tones = block_line(block, 8 + chain_index)[6:0];
    check(peak_map == map, $sformatf("%s: peak map %024x, expected %024x", when, peak_map, map));
    check(peak_any == (|map), $sformatf("%s: peak_any", when));
    check(status_estimate == word, $sformatf("%s: estimate %08x, expected %08x", when, status_estimate, word));
    check(status_tones == tones, $sformatf("%s: tones %0d, expected %0d", when, status_tones, tones));
  endtask

  // Status strobes, the committed map and the vote's mask
  task automatic observe();
    string note;
    if (status_done) begin
      check(done_pending > 0, "status_done with no packet");
      check(status_no_tone == (used_tones(block_line(done_outcome, 24)) == 0), "status_no_tone");
      check(status_gain_range == block_line(done_outcome, 25)[8 + chain_index],
            $sformatf("status_gain_range %0d, expected %0d", status_gain_range,
                      block_line(done_outcome, 25)[8 + chain_index]));
      if (status_gain_range) begin
        gain_range_count++;
      end
      check_results(done_outcome, $sformatf("outcome %0d done", done_outcome));
      // The estimate applies to every sample taken from the next edge on.
      check(ltf_last_edge >= 0, "status_done before the last LTF sample");
      check(cycle + 1 - ltf_last_edge <= COEF_DEADLINE,
            $sformatf("outcome %0d: coefficient in effect %0d cycles after the last LTF sample, deadline %0d",
                      done_outcome, cycle + 1 - ltf_last_edge, COEF_DEADLINE));
      if (cycle + 1 - ltf_last_edge > worst_coef_cycles) begin
        worst_coef_cycles = cycle + 1 - ltf_last_edge;
      end
      switch_outcome = done_outcome;
      note = "";
      if (status_gain_range) begin
        note = ", gain outside the window";
      end
      $display("outcome %0d: done at cycle %0d, coefficient in effect %0d cycles after the last LTF sample, %s",
               done_outcome, cycle, cycle + 1 - ltf_last_edge,
               $sformatf("estimate %08x, tones %0d%s", status_estimate, status_tones, note));
      done_pending--;
      done_count++;
    end else begin
      check(!status_no_tone, "status_no_tone without status_done");
      check(!status_gain_range, "status_gain_range without status_done");
    end
    if (cycle == commit_cycle) begin
      check(peak_map == block_line(done_outcome, 16 + chain_index),
            $sformatf("committed peak map %024x, expected %024x", peak_map,
                      block_line(done_outcome, 16 + chain_index)));
      check(peak_any == (|block_line(done_outcome, 16 + chain_index)), "committed peak_any");
    end
    if (cycle == mask_cycle) begin
      avoid_mask = block_line(done_outcome, 24);
    end
    if (cycle == abort_cycle) begin
      check_results(checked_outcome, $sformatf("outcome %0d abort", checked_outcome));
    end
  endtask

  // One step of the sequencer on sample n, whose mark goes out now
  task automatic sequence_step(input int n);
    int offset;
    if (sequencer == SEQ_BUSY && n > ltf_last_sample && sample_edge - ltf_last_edge > BUSY_CYCLES) begin
      check(done_pending == 0, "chain still busy when the sequencer takes marks again");
      sequencer = SEQ_IDLE;
    end
    offset = n - detect_at;
    case (sequencer)
      SEQ_IDLE: begin
        if (stim[n][256]) begin
          sequencer = SEQ_TRAINING;
          detect_at = n;
          seq_stf_start = 1'b1;
        end
      end
      SEQ_TRAINING: begin
        if (stim[n][257]) begin
          if (offset >= FIRST_LTF && offset <= LAST_LTF && (offset - FIRST_LTF) % 128 == 0) begin
            seq_ltf_start = 1'b1;
            sequencer = SEQ_BUSY;
            done_pending++;
            done_outcome = outcome;
            commit_cycle = cycle + 3;
            mask_cycle = cycle + VOTE_DELAY;
            ltf_last_sample = n + 1023;
            ltf_last_edge = -1;
          end else begin
            seq_abort = 1'b1;
            sequencer = SEQ_IDLE;
            abort_count++;
            checked_outcome = outcome;
            abort_cycle = cycle + 4;
          end
          outcome++;
        end else if (stim[n][256]) begin
          seq_stf_start = 1'b1;
          detect_at = n;
          restart_count++;
        end else if (offset > LAST_LTF) begin
          seq_abort = 1'b1;
          sequencer = SEQ_IDLE;
          abort_count++;
          checked_outcome = outcome;
          abort_cycle = cycle + 4;
          outcome++;
        end
      end
      default: begin
      end
    endcase
  endtask

  // PHASE LOG
  int phase_entered [16];
  int phase_cycles [16];
  logic [3:0] last_phase = '0;

  // Idle phases: every unit clock stopped and every memory disabled
  int idle_leaks = 0;
  bit idle_phase;
  bit any_open;

  always @(negedge clk) begin
    idle_phase = dut.u_ctrl.phase == 4'd0 || dut.u_ctrl.phase == 4'd4;
    any_open = dut.averager_enable || dut.fft_enable || dut.detector_enable || dut.smoother_enable
               || dut.ratio_enable || dut.a_ce || (|dut.bank_ce) || dut.s_ce || dut.c_ce;
    if (idle_phase && any_open && !dut.rst && !dut.clear && !dut.ltf_mark) begin
      idle_leaks++;
    end
  end

  always @(negedge clk) begin
    if (dut.u_ctrl.phase != last_phase) begin
      phase_cycles[last_phase] = cycle - phase_entered[last_phase];
      phase_entered[dut.u_ctrl.phase] = cycle;
      last_phase = dut.u_ctrl.phase;
    end
  end

  // TEST
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case= given");
    end
    if (!$value$plusargs("chain=%d", chain_index)) begin
      chain_index = 0;
    end
    if (!$value$plusargs("threshold=%h", threshold)) begin
      threshold = 'h400;
    end
    if (!$value$plusargs("gaps=%s", gap_text)) begin
      gap_text = $sformatf("%0d", SPEC_GAP);
    end
    parse_gaps(gap_text);
    samples = read_hex({case_dir, "/stim.hex"}, 1'b1);
    expect_lines = read_hex({case_dir, "/expect.hex"}, 1'b0);
    $display("case %s, chain %0d: %0d samples, %0d outcomes, gaps of %s cycles between valid samples",
             case_dir, chain_index, samples, expect_lines / BLOCK, gap_text);
    for (int k = 0; k < gap_count; k++) begin
      check(gaps[k] >= SPEC_GAP, $sformatf("a gap of %0d cycles is below the %0d that the specification allows",
                                           gaps[k], SPEC_GAP));
    end
    cfg_det_threshold = threshold;

    // RESET RELEASE
    // A sample in every cycle, each holding the number of the edge that
    // samples it. The coefficient is zero, so the samples come out unchanged.
    begin
      int release_edge;
      int first_out;
      repeat (4) begin
        next_cycle();
        present(cycle + 1, 1'b1);
      end
      core_rst_n = 1'b1;
      release_edge = cycle + 1;
      first_out = -1;
      for (int k = 0; k < 16; k++) begin
        next_cycle();
        if (corrected_valid && first_out < 0) begin
          first_out = cycle;
        end
        if (cycle + 1 == release_edge + RELEASE) begin
          accept_samples = 1'b1;
        end
        present(cycle + 1, 1'b1);
      end
      next_cycle();
      present('0, 1'b0);
      repeat (10) begin
        next_cycle();
      end
      check(first_out == release_edge + RELEASE + LATENCY,
            $sformatf("first corrected sample at edge %0d after release, expected %0d",
                      first_out - release_edge, RELEASE + LATENCY));
    end

    // CASE STREAM
    // Sample n and the gap after it take gaps[n mod gap_count] cycles, and the
    // sequencer's command for the sample goes out one cycle after it.
    in_stream = 1'b1;
    for (int n = 0; n < samples; n++) begin
      for (int slot = 0; slot < gaps[n % gap_count]; slot++) begin
        next_cycle();
        seq_stf_start = 1'b0;
        seq_ltf_start = 1'b0;
        seq_abort = 1'b0;
        observe();
        present(stim[n][32 * chain_index +: 32], slot == 0);
        if (slot == 0) begin
          sample_edge = cycle + 1;
          if (n == ltf_last_sample) begin
            ltf_last_edge = cycle + 1;
          end
        end
        if (slot == 1) begin
          sequence_step(n);
        end
      end
    end
    in_stream = 1'b0;

    for (int k = 0; k < 5000 && done_pending > 0; k++) begin
      next_cycle();
      observe();
    end

    // OVERRIDE
    // A change sampled at edge c applies to the samples from edge c + 1.
    begin
      int change_edge;
      repeat (20) begin
        next_cycle();
        observe();
        present('0, 1'b0);
      end
      next_cycle();
      cfg_override_value = 32'h0f00_f100;
      cfg_override_en = 1'b1;
      change_edge = cycle + 1;
      present(32'h1234_8765, 1'b1);
      for (int k = 0; k < 8; k++) begin
        next_cycle();
        if (cycle == change_edge) begin
          override_value_model = 32'h0f00_f100;
          override_model = 1'b1;
          coefficient_model = override_value_model;
        end
        present(32'h4000_c000 + k, 1'b1);
      end
      next_cycle();
      present('0, 1'b0);
      repeat (10) begin
        next_cycle();
      end
    end

    // CORE RESET
    core_rst_n = 1'b0;
    accept_samples = 1'b0;
    repeat (4) begin
      next_cycle();
    end
    check(peak_map == '0 && !peak_any, "peak map after core reset");
    check(status_estimate == '0 && status_tones == '0 && !status_gain_range, "status after core reset");
    check(dut.u_detector.pending_map == '0, "pending map of the gated detector after core reset");
    check(!corrected_valid && corrected_data == '0, "corrected outputs after core reset");
    check(scan_out == '0, "scan_out before stitching");
    check(idle_leaks == 0, $sformatf("%0d idle cycles with a unit clock or memory enabled", idle_leaks));

    check(expected_data.size() == 0, $sformatf("%0d samples never came out", expected_data.size()));
    check(outcome == expect_lines / BLOCK, $sformatf("%0d outcomes, expected %0d", outcome, expect_lines / BLOCK));
    check(done_pending == 0, "a packet never finished");

    $display("phase cycles, last time entered:");
    $display("  STF_AVERAGE %0d, STF_FFT %0d, DETECT %0d, WAIT_LTF %0d", phase_cycles[1], phase_cycles[2],
             phase_cycles[3], phase_cycles[4]);
    $display("  LTF_ACCUMULATE %0d, LTF_FFT %0d, SMOOTH %0d, RATIO %0d", phase_cycles[5], phase_cycles[6],
             phase_cycles[7], phase_cycles[8]);
    $display("%0d packets done, %0d aborted, %0d restarts, %0d samples corrected, %0d gains outside the window",
             done_count, abort_count, restart_count, outputs_seen, gain_range_count);
    $display("stream: %0d samples over %0d cycles, %0d to %0d cycles between valid samples, %0.3f on average",
             stream_samples, stream_last_edge - stream_first_edge, gap_min, gap_max,
             real'(stream_last_edge - stream_first_edge) / real'(stream_samples - 1));
    $display("latency from rx_data to corrected_data: %0d to %0d cycles over %0d samples", latency_min,
             latency_max, outputs_seen);
    $display("worst cycles from the last LTF sample to the coefficient in effect: %0d, deadline %0d",
             worst_coef_cycles, COEF_DEADLINE);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "chain bench failed");
    end
    $finish;
  end

endmodule
