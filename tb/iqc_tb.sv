module iqc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import iqc_tb_pkg::*;

  // PORTS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [255:0] rx_data = '0;
  logic [7:0] rx_valid = '0;
  logic timing_pkt_detect = 1'b0;
  logic timing_ltf_start = 1'b0;
  logic [255:0] corrected_data;
  logic [7:0] corrected_valid;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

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

  // RUN SETTINGS
  string test_name = "workload";
  string case_dir = "tests/cases";
  int seed = 1;
  real period_ns = 0.8929;
  longint watchdog_cycles = 400000;
  bit setup_done = 1'b0;

  // Every process reads the number of the current edge, because the count only changes in the NBA region.
  longint cycle = 0;

  // ERRORS
  int errors = 0;
  int printed = 0;

  function automatic void fail(input string message);
    errors++;
    printed++;
    if (printed <= 60) begin
      $display("ERROR %s at %0.3f ns, core cycle %0d: %s", test_name, $realtime, cycle, message);
    end
  endfunction

  // Sample errors repeat on every sample, so only the first few of each chain are printed.
  int sample_errors [CHAINS];

  function automatic void fail_sample(input int chain, input string message);
    sample_errors[chain]++;
    if (sample_errors[chain] <= 3) begin
      fail(message);
    end else begin
      errors++;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE %s at %0.3f ns, core cycle %0d: %s", test_name, $realtime, cycle, message);
  endfunction

  // CLOCKS
  // The core clock alternates rounded half periods so that the mean period is exact to 1 ps.
  initial begin
    real half_low;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_low = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - half_low) core_clk = 1'b1;
      #(half_low) core_clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0 reg_clk = ~reg_clk;
    end
  end

  // CORE CYCLE COUNT
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    monitor_core_edge();
  end

  // REGISTER MODEL
  logic [31:0] model_control = CONTROL_RESET;
  logic [31:0] model_det_threshold = DET_THRESHOLD_RESET;
  logic [31:0] model_override [CHAINS];
  logic model_override_en [CHAINS];
  logic [31:0] model_estimate [CHAINS][$];
  logic [6:0] model_tones [CHAINS];
  logic model_gain_range [CHAINS];
  logic [95:0] model_peak [CHAINS];
  logic [95:0] model_mask = '0;
  logic [7:0] sticky_no_estimate = '0;
  logic sticky_error = 1'b0;

  // COEFFICIENT IN EFFECT
  // Each chain keeps the coefficients that could be in effect now and, during a change,
  // the ones that may replace them. Samples narrow both sets.
  logic [31:0] coef_now [CHAINS][$];
  logic [31:0] coef_next [CHAINS][$];
  bit coef_pending [CHAINS];
  bit coef_changes [CHAINS];
  longint coef_from [CHAINS];
  longint coef_by [CHAINS];
  longint coef_switch [CHAINS];
  bit coef_switched [CHAINS];

  function automatic void reset_models();
    model_control = CONTROL_RESET;
    model_det_threshold = DET_THRESHOLD_RESET;
    model_mask = '0;
    sticky_no_estimate = '0;
    sticky_error = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      model_override[c] = '0;
      model_override_en[c] = 1'b0;
      model_estimate[c] = {32'h0};
      model_tones[c] = '0;
      model_gain_range[c] = 1'b0;
      model_peak[c] = '0;
      coef_now[c] = {32'h0};
      coef_next[c] = {};
      coef_pending[c] = 1'b0;
      coef_switched[c] = 1'b0;
    end
  endfunction

  function automatic bit in_set(input logic [31:0] value, input logic [31:0] set [$]);
    foreach (set[i]) begin
      if (set[i] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string set_text(input logic [31:0] set [$]);
    string text;
    text = $sformatf("%08h", set[0]);
    if (set.size() > 1) begin
      text = $sformatf("%s (one of %0d)", text, set.size());
    end
    return text;
  endfunction

  function automatic void expect_coefficient(input int chain, input logic [31:0] next [$],
                                             input longint from, input longint by);
    if (coef_pending[chain]) begin
      fail($sformatf("chain %0d: a coefficient change was announced while another was open", chain));
    end
    coef_next[chain] = next;
    coef_pending[chain] = 1'b1;
    coef_from[chain] = from;
    coef_by[chain] = by;
    coef_switched[chain] = 1'b0;
    coef_changes[chain] = 1'b1;
    for (int i = 0; i < coef_now[chain].size(); i++) begin
      if (in_set(coef_now[chain][i], next)) begin
        coef_changes[chain] = 1'b0;
      end
    end
  endfunction

  // The register port tells the exact coefficient, which must be one that the samples allow.
  function automatic void narrow_coefficient(input int chain, input logic [31:0] value);
    if (coef_pending[chain] && in_set(value, coef_next[chain])) begin
      coef_next[chain] = {value};
    end else if (!coef_pending[chain] && in_set(value, coef_now[chain])) begin
      coef_now[chain] = {value};
    end else begin
      fail($sformatf("chain %0d: coefficient %08h read over the register port, corrected samples used %s",
                     chain, value, set_text(coef_pending[chain] ? coef_next[chain] : coef_now[chain])));
    end
  endfunction

  function automatic void check_corrected(input int chain, input longint rx_cycle,
                                          input logic [31:0] sample, input logic [31:0] result);
    logic [31:0] keep_now [$];
    logic [31:0] keep_next [$];
    bit may_switch;
    bit must_switch;
    may_switch = coef_pending[chain] && rx_cycle >= coef_from[chain];
    must_switch = coef_pending[chain] && rx_cycle >= coef_by[chain];
    if (!must_switch) begin
      for (int i = 0; i < coef_now[chain].size(); i++) begin
        if (compensate(sample, coef_now[chain][i]) === result) begin
          keep_now.push_back(coef_now[chain][i]);
        end
      end
    end
    if (may_switch) begin
      for (int i = 0; i < coef_next[chain].size(); i++) begin
        if (compensate(sample, coef_next[chain][i]) === result) begin
          keep_next.push_back(coef_next[chain][i]);
        end
      end
    end
    if (keep_now.size() > 0) begin
      coef_now[chain] = keep_now;
    end else if (keep_next.size() > 0) begin
      coef_now[chain] = keep_next;
      coef_next[chain] = {};
      coef_pending[chain] = 1'b0;
      coef_switched[chain] = 1'b1;
      coef_switch[chain] = rx_cycle;
    end else if (must_switch) begin
      fail_sample(chain, $sformatf("chain %0d: sample %08h from cycle %0d corrected to %08h, %s %08h with %s",
                                   chain, sample, rx_cycle, result, "expected after the deadline",
                                   compensate(sample, coef_next[chain][0]), set_text(coef_next[chain])));
    end else begin
      fail_sample(chain, $sformatf("chain %0d: sample %08h from cycle %0d corrected to %08h, expected %08h with %s%s",
                                   chain, sample, rx_cycle, result, compensate(sample, coef_now[chain][0]),
                                   set_text(coef_now[chain]),
                                   may_switch ? $sformatf(" or %08h with %s", compensate(sample, coef_next[chain][0]),
                                                          set_text(coef_next[chain])) : ""));
    end
  endfunction

  // SEQUENCER MODEL
  typedef enum int {EV_START, EV_COMMIT, EV_LTF_END, EV_ABORT, EV_STRAY, EV_UNSURE} event_t;
  typedef enum int {SEQ_IDLE, SEQ_STF, SEQ_LTF, SEQ_EST} seq_state_t;

  seq_state_t seq_state = SEQ_IDLE;
  int seq_count = 0;
  longint seq_ltf_end = 0;
  event_t event_kind [$];
  longint event_cycle [$];
  int event_line [$];

  function automatic void post(input event_t kind, input longint at, input int line);
    event_kind.push_back(kind);
    event_cycle.push_back(at);
    event_line.push_back(line);
  endfunction

  // A mark that comes after the fastest possible estimate but before the deadline could meet
  // a sequencer that is still busy or one that is idle, so the bench cannot predict it.
  localparam longint EST_SURE_BUSY = 2304;

  function automatic void sequencer_sample(input longint at, input logic detect, input logic ltf,
                                           input int line);
    bit enabled;
    enabled = model_control[0];
    if (seq_state == SEQ_EST && at > seq_ltf_end + COEF_DEADLINE) begin
      seq_state = SEQ_IDLE;
    end
    case (seq_state)
      SEQ_IDLE: begin
        if (enabled && detect === 1'b1) begin
          seq_state = SEQ_STF;
          seq_count = 0;
          post(EV_START, at, line);
        end else if (enabled && ltf === 1'b1) begin
          post(EV_STRAY, at, line);
        end
      end
      SEQ_STF: begin
        seq_count++;
        if (enabled && ltf === 1'b1) begin
          if (seq_count >= 1024 && seq_count <= 1536 && seq_count % 128 == 0) begin
            seq_state = SEQ_LTF;
            seq_count = 0;
            post(EV_COMMIT, at, line);
          end else begin
            seq_state = SEQ_IDLE;
            post(EV_ABORT, at, line);
          end
        end else if (enabled && detect === 1'b1) begin
          seq_count = 0;
          post(EV_START, at, line);
        end else if (seq_count >= 1536) begin
          seq_state = SEQ_IDLE;
          post(EV_ABORT, at, line);
        end
      end
      SEQ_LTF: begin
        seq_count++;
        if (seq_count == 1023) begin
          seq_state = SEQ_EST;
          seq_ltf_end = at;
          post(EV_LTF_END, at, line);
        end
      end
      default: begin
        if ((detect === 1'b1 || ltf === 1'b1) && at > seq_ltf_end + EST_SURE_BUSY) begin
          post(EV_UNSURE, at, line);
        end
      end
    endcase
  endfunction

  // CORE EDGE MONITOR
  longint inflight_cycle [CHAINS][$];
  logic [31:0] inflight_data [CHAINS][$];
  logic [31:0] last_corrected [CHAINS];
  int release_edges = -1;
  bit released_once = 1'b0;                 // a core reset has ended since power-up
  int reset_edges = 0;
  int rx_line = -1;
  longint first_out [CHAINS];
  longint last_out [CHAINS];
  longint count_out [CHAINS];
  int worst_latency = 0;
  longint samples_in = 0;

  function automatic void monitor_core_edge();
    longint edge_now;
    logic [31:0] result;
    edge_now = cycle;

    // reset
    if (core_rst_n !== 1'b1) begin
      reset_edges++;
      release_edges = -1;
      if (reset_edges >= 2) begin
        if (corrected_valid !== 8'h00) begin
          fail($sformatf("corrected_valid %b during core reset", corrected_valid));
        end
        if (corrected_data !== '0) begin
          fail("corrected_data not cleared during core reset");
        end
      end
      // The first edge of the power-up reset still shows the start state,
      // which the gate-level runs draw at random.
      if (reset_edges > 1 || !released_once) begin
        return;
      end
    end else begin
      released_once = 1'b1;
      reset_edges = 0;
      if (release_edges < 1000) begin
        release_edges++;
      end
    end

    // outputs
    if ($isunknown(corrected_valid) && release_edges >= 0) begin
      fail($sformatf("corrected_valid unknown (%b)", corrected_valid));
    end
    for (int c = 0; c < CHAINS; c++) begin
      result = corrected_data[32 * c +: 32];
      if (corrected_valid[c] === 1'b1) begin
        if (inflight_cycle[c].size() == 0) begin
          fail($sformatf("chain %0d: corrected_valid with no sample in flight, data %08h", c, result));
        end else begin
          if (edge_now - inflight_cycle[c][0] != 7) begin
            fail($sformatf("chain %0d: sample from cycle %0d came out after %0d cycles",
                           c, inflight_cycle[c][0], edge_now - inflight_cycle[c][0]));
          end
          if (edge_now - inflight_cycle[c][0] > worst_latency) begin
            worst_latency = int'(edge_now - inflight_cycle[c][0]);
          end
          check_corrected(c, inflight_cycle[c][0], inflight_data[c][0], result);
          void'(inflight_cycle[c].pop_front());
          void'(inflight_data[c].pop_front());
          if (count_out[c] == 0) begin
            first_out[c] = edge_now;
          end
          last_out[c] = edge_now;
          count_out[c]++;
        end
      end else begin
        if (release_edges >= 1 && result !== last_corrected[c]) begin
          fail($sformatf("chain %0d: corrected_data changed from %08h to %08h without corrected_valid",
                         c, last_corrected[c], result));
        end
        if (inflight_cycle[c].size() > 0 && edge_now - inflight_cycle[c][0] > 7) begin
          fail($sformatf("chain %0d: sample %08h from cycle %0d not corrected after 7 cycles",
                         c, inflight_data[c][0], inflight_cycle[c][0]));
          void'(inflight_cycle[c].pop_front());
          void'(inflight_data[c].pop_front());
        end
      end
      last_corrected[c] = result;
    end

    // samples in flight are lost to a reset
    if (reset_edges == 1) begin
      for (int c = 0; c < CHAINS; c++) begin
        inflight_cycle[c] = {};
        inflight_data[c] = {};
      end
      reset_models();
      seq_state = SEQ_IDLE;
      event_kind = {};
      event_cycle = {};
      event_line = {};
      return;
    end

    // inputs, taken from edge 8 after the reset
    if (release_edges >= 8) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (rx_valid[c] === 1'b1) begin
          inflight_cycle[c].push_back(edge_now);
          inflight_data[c].push_back(rx_data[32 * c +: 32]);
        end
      end
      if (rx_valid[0] === 1'b1) begin
        samples_in++;
        sequencer_sample(edge_now, timing_pkt_detect, timing_ltf_start, rx_line);
      end
    end
  endfunction

  function automatic void clear_throughput();
    worst_latency = 0;
    for (int c = 0; c < CHAINS; c++) begin
      count_out[c] = 0;
    end
  endfunction

  // REGISTER PORT MONITOR
  int reg_reset_edges = 0;
  int core_reset_reg_edges = 0;
  logic last_ack = 1'b0;
  logic [31:0] last_rdata = '0;

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_reset_edges++;
    end else begin
      reg_reset_edges = 0;
    end
    if (core_rst_n !== 1'b1) begin
      core_reset_reg_edges++;
    end else begin
      core_reset_reg_edges = 0;
    end

    if (reg_reset_edges >= 2) begin
      if (csr_ack !== 1'b0 || csr_rdata !== 32'h0) begin
        fail($sformatf("csr_ack %b, csr_rdata %08h during register-port reset", csr_ack, csr_rdata));
      end
    end else if (reg_reset_edges == 0) begin
      if ($isunknown(csr_ack) || $isunknown(csr_rdata)) begin
        fail($sformatf("csr_ack %b, csr_rdata %h unknown", csr_ack, csr_rdata));
      end
      if (csr_ack === 1'b1 && last_ack === 1'b0) begin
        if (csr_req !== 1'b1) begin
          fail("csr_ack rose without a request");
        end
        if (core_reset_reg_edges >= 4) begin
          fail("csr_ack rose while the core was in reset");
        end
      end
      if (csr_rdata !== last_rdata && !(csr_req === 1'b1 && csr_write === 1'b0)) begin
        fail($sformatf("csr_rdata changed from %08h to %08h outside a read", last_rdata, csr_rdata));
      end
    end
    last_ack = csr_ack;
    last_rdata = csr_rdata;
  end

  // PROBES
  // Built with IQC_TB_PROBES, the bench also watches nets that the specification names inside the
  // top. Only the bench's own make file builds it so, because a netlist need not keep these names.
  bit probes = 1'b0;
  longint peak_strobes = 0;
  longint peak_strobe_cycle = -1;
  logic [7:0] peak_strobe_any = '0;
  bit b0_flag = 1'b0;
  bit b0_reads [$];
  longint core_ack_rise = -1;
  logic core_ack_before = 1'b0;

`ifdef IQC_TB_PROBES
  // The B0 flag as the register file's description gives it: set by peak_update with any bit of the
  // register file's peak_any input, cleared by status_read_clear, the set winning. A STATUS read
  // returns the flag from before its clear.
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      b0_flag = 1'b0;
    end else begin
      if (dut.u_regfile.status_read_clear === 1'b1) begin
        b0_reads.push_back(b0_flag);
      end
      if (dut.u_regfile.peak_update === 1'b1) begin
        peak_strobes++;
        peak_strobe_cycle = cycle;
        peak_strobe_any = dut.u_regfile.peak_any;
      end
      b0_flag = (dut.u_regfile.peak_update === 1'b1 && |dut.u_regfile.peak_any)
        || (b0_flag && dut.u_regfile.status_read_clear !== 1'b1);
    end
    if (dut.u_regfile.core_ack === 1'b1 && core_ack_before !== 1'b1) begin
      core_ack_rise = cycle;
    end
    core_ack_before = dut.u_regfile.core_ack;
  end
`endif

  // REGISTER PORT DRIVER
  // The bench drives every input at a falling edge, because Verilator lets a process that
  // resumes on a rising edge update its outputs before other processes of that edge read them.
  localparam int CSR_TIMEOUT = 40;
  longint csr_ack_cycle = 0;

  task automatic csr_raise(input bit write, input logic [7:0] addr, input logic [31:0] data);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = data;
  endtask

  // Reset cycles do not count towards the timeout, because a request waits out a core reset.
  task automatic csr_wait_ack(output bit acked);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (core_rst_n === 1'b1 && reg_rst_n === 1'b1) begin
        waited++;
      end
    end while (csr_ack !== 1'b1 && waited < CSR_TIMEOUT);
    acked = csr_ack === 1'b1;
    csr_ack_cycle = cycle;
  endtask

  task automatic csr_finish();
    int waited;
    @(negedge reg_clk);
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < CSR_TIMEOUT);
    if (csr_ack !== 1'b0) begin
      fail("csr_ack stayed high after csr_req fell");
    end
  endtask

  // One process performs every access, so that a call compiles to a handoff and no more.
  bit access_go = 1'b0;
  bit access_write = 1'b0;
  logic [7:0] access_addr = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_rdata = '0;

  task automatic csr_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    access_write = write;
    access_addr = addr;
    access_data = data;
    access_go = 1'b1;
    wait (!access_go);
    rdata = access_rdata;
  endtask

  initial begin
    forever begin
      wait (access_go);
      csr_handshake(access_write, access_addr, access_data, access_rdata);
      access_go = 1'b0;
    end
  end

  task automatic csr_handshake(input bit write, input logic [7:0] addr, input logic [31:0] data,
                               output logic [31:0] rdata);
    bit acked;
    csr_raise(write, addr, data);
    csr_wait_ack(acked);
    if (!acked) begin
      fail($sformatf("no csr_ack for the %s of address %02h", write ? "write" : "read", addr));
      rdata = 'x;
    end else begin
      rdata = csr_rdata;
    end
    csr_finish();
  endtask

  // REGISTER ACCESS
  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    csr_access(1'b0, addr, 32'h0, value);
    if (addr == ADDR_STATUS) begin
      sticky_no_estimate |= value[STATUS_NO_ESTIMATE +: 8];
      sticky_error |= value[STATUS_ERROR];
      if (value[STATUS_RESERVED] !== 1'b0) begin
        fail("STATUS bit 25 read as 1");
      end
    end
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected,
                            input logic [31:0] fields, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & fields) !== (expected & fields)) begin
      fail($sformatf("%s: address %02h read %08h, expected %08h (bits %08h)", what, addr, value,
                     expected, fields));
    end
  endtask

  // Writes to the override registers announce their coefficient change from the request to the ack.
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    int chain;
    logic [31:0] next_override;
    logic next_enable;
    bit coefficient_write;
    logic [31:0] next [$];
    chain = (int'(addr) - 16) / 16;
    coefficient_write = is_read_write(addr) && addr >= 8'h10;
    if (coefficient_write) begin
      next_override = model_override[chain];
      next_enable = model_override_en[chain];
      if (addr[3:0] == ADDR_OVERRIDE[3:0]) begin
        next_override = data;
      end else begin
        next_enable = data[0];
      end
      next = model_estimate[chain];
      if (next_enable) begin
        next = {next_override};
      end
      while (coef_pending[chain]) begin
        @(posedge core_clk);
      end
      if (next != coef_now[chain]) begin
        expect_coefficient(chain, next, cycle, 64'h7fffffffffffffff);
      end else begin
        coefficient_write = 1'b0;
      end
    end

    csr_access(1'b1, addr, data, ignored);

    if (coefficient_write) begin
      coef_by[chain] = csr_ack_cycle + 1;
    end
    if (is_read_write(addr) && addr >= 8'h10) begin
      model_override[chain] = next_override;
      model_override_en[chain] = next_enable;
    end
    if (addr == ADDR_CONTROL) begin
      model_control = data & CONTROL_FIELDS;
      model_mask = vote(model_peak, int'(model_control[7:4]));
    end
    if (addr == ADDR_DET_THRESHOLD) begin
      model_det_threshold = data;
    end
  endtask

  task automatic read_map(input logic [7:0] addr, output logic [95:0] value);
    logic [31:0] word;
    for (int w = 0; w < 3; w++) begin
      reg_read(addr + 8'(w), word);
      value[32 * w +: 32] = word;
    end
  endtask

  task automatic status_expect(input logic [31:0] expected, input logic [31:0] fields, input string what);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if ((value & fields) !== (expected & fields)) begin
      fail($sformatf("%s: STATUS read %08h, expected %08h in bits %08h", what, value, expected, fields));
    end
  endtask

  function automatic logic [31:0] tones_model(input int chain);
    logic [31:0] word;
    word = 32'(model_tones[chain]);
    word[TONES_GAIN_RANGE] = model_gain_range[chain];
    return word;
  endfunction

  function automatic logic [7:0] peak_any_model();
    logic [7:0] any;
    for (int c = 0; c < CHAINS; c++) begin
      any[c] = |model_peak[c];
    end
    return any;
  endfunction

  // Every mapped register against the model, and every unmapped address against zero.
  task automatic check_register_file(input string what, input bit unmapped);
    logic [95:0] map;
    reg_expect(ADDR_ID, ID_VALUE, 32'hffffffff, what);
    reg_expect(ADDR_CONTROL, model_control, 32'hffffffff, what);
    reg_expect(ADDR_DET_THRESHOLD, model_det_threshold, 32'hffffffff, what);
    read_map(ADDR_MASK, map);
    if (map !== model_mask) begin
      fail($sformatf("%s: mask %024h, expected %024h", what, map, model_mask));
    end
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] estimate;
      reg_read(chain_addr(c, ADDR_ESTIMATE), estimate);
      if (!in_set(estimate, model_estimate[c])) begin
        fail($sformatf("%s: chain %0d estimate %08h, expected %s", what, c, estimate,
                       set_text(model_estimate[c])));
      end
      reg_expect(chain_addr(c, ADDR_OVERRIDE), model_override[c], 32'hffffffff, what);
      reg_expect(chain_addr(c, ADDR_OVERRIDE_EN), 32'(model_override_en[c]), 32'hffffffff, what);
      reg_expect(chain_addr(c, ADDR_TONES), tones_model(c), 32'hffffffff, what);
      read_map(chain_addr(c, ADDR_PEAK), map);
      if (map !== model_peak[c]) begin
        fail($sformatf("%s: chain %0d peak map %024h, expected %024h", what, c, map, model_peak[c]));
      end
    end
    if (unmapped) begin
      for (int a = 0; a < 256; a++) begin
        if (!is_mapped(8'(a))) begin
          reg_expect(8'(a), 32'h0, 32'hffffffff, $sformatf("%s, unmapped", what));
        end
      end
    end
  endtask

  // SAMPLE STREAM
  localparam int STIM_LINES = 1 << 16;
  logic [259:0] stim [STIM_LINES];
  int stim_count = 0;
  int case_next = 0;
  int case_last = 0;
  bit stream_stop = 1'b0;
  bit stream_running = 1'b0;
  int gap = 6;
  logic [1:0] inject_marks = '0;

  function automatic logic [15:0] random_component();
    case ($urandom_range(0, 11))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h8001;
      3: return 16'hffff;
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic logic [255:0] random_samples();
    logic [255:0] words;
    for (int c = 0; c < CHAINS; c++) begin
      words[32 * c +: 32] = {random_component(), random_component()};
    end
    return words;
  endfunction

  // A CW jammer alone on every chain, at the bin of one STF tone, so that the STF transform of
  // any five periods finds a peak there. An amplitude of 8,000 gives a tone power near 24,000.
  int jammer_bin = -1;
  longint jammer_sample = 0;
  localparam real JAMMER_AMPLITUDE = 8000.0;

  function automatic int stf_bin(input int tone);
    int centre;
    int m;
    centre = -224 + 64 * (tone / 12);
    m = tone % 12 < 6 ? tone % 12 - 6 : tone % 12 - 5;
    return (centre + 4 * m + 512) % 512;
  endfunction

  function automatic logic [255:0] jammer_samples();
    real angle;
    logic [15:0] i;
    logic [15:0] q;
    angle = 2.0 * 3.14159265358979 * real'((longint'(jammer_bin) * jammer_sample) % 512) / 512.0;
    i = 16'($rtoi($floor(JAMMER_AMPLITUDE * $cos(angle) + 0.5)));
    q = 16'($rtoi($floor(JAMMER_AMPLITUDE * $sin(angle) + 0.5)));
    jammer_sample++;
    return {CHAINS{i, q}};
  endfunction

  task automatic drive_idle();
    rx_valid = '0;
    timing_pkt_detect = 1'b0;
    timing_ltf_start = 1'b0;
    rx_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    rx_line = -1;
  endtask

  task automatic drive_sample(input logic [255:0] words, input logic [1:0] marks, input int line);
    rx_valid = '1;
    rx_data = words;
    timing_pkt_detect = marks[0];
    timing_ltf_start = marks[1];
    rx_line = line;
  endtask

  // One sample every seven cycles, from the case lines while they last and random after them.
  task automatic stream();
    stream_running = 1'b1;
    while (!stream_stop) begin
      @(negedge core_clk);
      if (gap >= 6) begin
        if (case_next < case_last) begin
          drive_sample(stim[case_next][255:0], stim[case_next][257:256] | inject_marks, case_next);
          case_next++;
        end else if (jammer_bin >= 0) begin
          drive_sample(jammer_samples(), inject_marks, -1);
        end else begin
          drive_sample(random_samples(), inject_marks, -1);
        end
        inject_marks = '0;
        gap = 0;
      end else begin
        drive_idle();
        gap++;
      end
    end
    @(negedge core_clk);
    drive_idle();
    gap++;
    stream_running = 1'b0;
  endtask

  task automatic start_stream();
    stream_stop = 1'b0;
    fork
      stream();
    join_none
    wait (stream_running);
  endtask

  task automatic stop_stream();
    stream_stop = 1'b1;
    wait (!stream_running);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_samples(input int count);
    longint target;
    target = samples_in + count;
    while (samples_in < target) begin
      @(posedge core_clk);
    end
  endtask

  // RESETS
  // Both resets fall after time 0, so that the reset synchronizers see an edge.
  task automatic power_up();
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    wait_cycle(cycle + 10);
  endtask

  // Assert in mid-cycle and release at a falling edge, so that edge 0 is the next rising edge.
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // CASE FILES
  localparam int RECORD_LINES = 26;
  localparam int EXPECT_LINES = RECORD_LINES * 512;
  logic [95:0] expect_lines [EXPECT_LINES];
  int records = 0;
  logic [31:0] case_det_threshold;
  logic [31:0] case_control;
  bit case_registers;

  task automatic load_case(input string name);
    string path;
    int file;
    path = {case_dir, "/", name, "/stim.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(file);
    for (int i = 0; i < STIM_LINES; i++) begin
      stim[i] = '1;
    end
    $readmemh(path, stim);
    stim_count = 0;
    while (stim_count < STIM_LINES && stim[stim_count][259:258] == 2'b00) begin
      stim_count++;
    end

    path = {case_dir, "/", name, "/expect.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(file);
    for (int i = 0; i < EXPECT_LINES; i++) begin
      expect_lines[i] = '1;
    end
    $readmemh(path, expect_lines);
    records = 0;
    while (records < EXPECT_LINES / RECORD_LINES
           && expect_lines[RECORD_LINES * records][95:32] == '0) begin
      records++;
    end
    path = {case_dir, "/", name, "/params.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    case_registers = 1'b0;
    while (!$feof(file) && !case_registers) begin
      string text;
      void'($fgets(text, file));
      case_registers = $sscanf(text, "registers: DET_THRESHOLD %h, CONTROL %h", case_det_threshold,
                               case_control) == 2;
    end
    $fclose(file);
    if (!case_registers) begin
      fail($sformatf("no register settings in %s", path));
    end
    note($sformatf("case %s: %0d samples, %0d packets, DET_THRESHOLD %08h, CONTROL %08h", name, stim_count,
                   records, case_det_threshold, case_control));
  endtask

  task automatic write_case_registers();
    reg_write(ADDR_DET_THRESHOLD, case_det_threshold);
    reg_write(ADDR_CONTROL, case_control);
  endtask

  function automatic logic [31:0] expect_w(input int record, input int chain);
    return expect_lines[RECORD_LINES * record + chain][31:0];
  endfunction

  function automatic logic [6:0] expect_tones(input int record, input int chain);
    return expect_lines[RECORD_LINES * record + 8 + chain][6:0];
  endfunction

  function automatic logic [95:0] expect_peak(input int record, input int chain);
    return expect_lines[RECORD_LINES * record + 16 + chain];
  endfunction

  function automatic logic [95:0] expect_mask(input int record);
    return expect_lines[RECORD_LINES * record + 24];
  endfunction

  function automatic bit expect_no_tone(input int record);
    return expect_lines[RECORD_LINES * record + 25][0];
  endfunction

  function automatic logic [7:0] expect_gain_range(input int record);
    return expect_lines[RECORD_LINES * record + 25][15:8];
  endfunction

  function automatic bit expect_aborted(input int record);
    return expect_lines[RECORD_LINES * record + 25][1];
  endfunction

  function automatic logic [95:0] expect_vote(input int record, input int threshold);
    logic [95:0] maps [CHAINS];
    for (int c = 0; c < CHAINS; c++) begin
      maps[c] = expect_peak(record, c);
    end
    return vote(maps, threshold);
  endfunction

  function automatic int find_mark(input int from, input int mark);
    for (int line = from; line < stim_count; line++) begin
      if (stim[line][256 + mark]) begin
        return line;
      end
    end
    return -1;
  endfunction

  // PACKET CHECKS
  longint worst_coef_cycles = -1;
  int shadow_mask_record = -1;
  int shadow_peak_record = -1;
  int shadow_peak_chain = 0;
  int shadow_read_record = -1;

  task automatic next_event(output event_t kind, output longint at, output int line);
    while (event_kind.size() == 0) begin
      @(posedge core_clk);
    end
    kind = event_kind.pop_front();
    at = event_cycle.pop_front();
    line = event_line.pop_front();
  endtask

  function automatic bit commit_waiting();
    foreach (event_kind[i]) begin
      if (event_kind[i] == EV_COMMIT) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Packet start clears DONE.
  task automatic check_start(input longint at, input int line);
    logic [31:0] value;
    wait_cycle(at + 20);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_DONE +: 8] !== 8'h00) begin
      fail($sformatf("DONE %02h after the detect mark of line %0d", value[STATUS_DONE +: 8], line));
    end
  endtask

  task automatic check_error_clear(input string what);
    if (sticky_error) begin
      fail($sformatf("%s: timing-mark error set with no aborted packet", what));
    end
    sticky_error = 1'b0;
  endtask

  task automatic check_maps(input string what);
    logic [95:0] map;
    logic [31:0] value;
    for (int c = 0; c < CHAINS; c++) begin
      read_map(chain_addr(c, ADDR_PEAK), map);
      if (map !== model_peak[c]) begin
        fail($sformatf("%s: chain %0d peak map %024h, expected %024h", what, c, map, model_peak[c]));
      end
    end
    read_map(ADDR_MASK, map);
    if (map !== model_mask) begin
      fail($sformatf("%s: mask %024h, expected %024h", what, map, model_mask));
    end
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_PEAK_ANY +: 8] !== peak_any_model()) begin
      fail($sformatf("%s: peak_any %02h in STATUS, expected %02h", what, value[STATUS_PEAK_ANY +: 8],
                     peak_any_model()));
    end
  endtask

  // The word-0 read before the update loads the shadow, so words 1 and 2 after it still show the old value.
  task automatic shadow_before(input int record);
    int ltf_line;
    logic [31:0] word;
    if (record != shadow_mask_record && record != shadow_peak_record || record == shadow_read_record) begin
      return;
    end
    shadow_read_record = record;
    ltf_line = find_mark(case_next, 1);
    if (ltf_line < 0) begin
      fail($sformatf("packet %0d: no LTF mark for the shadow read", record));
      return;
    end
    while (case_next < ltf_line - 40) begin
      @(posedge core_clk);
    end
    if (record == shadow_mask_record) begin
      reg_read(chain_addr(shadow_peak_chain, ADDR_PEAK), word);
      reg_read(ADDR_MASK, word);
    end else begin
      reg_read(ADDR_MASK, word);
      reg_read(chain_addr(shadow_peak_chain, ADDR_PEAK), word);
    end
    if (case_next >= ltf_line) begin
      fail($sformatf("packet %0d: shadow reads did not finish before the LTF mark", record));
    end
  endtask

  task automatic shadow_after(input int record, input logic [95:0] old_mask, input logic [95:0] old_peak);
    logic [31:0] word;
    logic [7:0] mask_addr;
    logic [7:0] peak_addr;
    mask_addr = ADDR_MASK;
    peak_addr = chain_addr(shadow_peak_chain, ADDR_PEAK);
    if (record == shadow_mask_record) begin
      for (int w = 1; w < 3; w++) begin
        reg_expect(mask_addr + 8'(w), old_mask[32 * w +: 32], 32'hffffffff,
                   $sformatf("packet %0d, mask shadow word %0d", record, w));
      end
      reg_expect(peak_addr + 8'd1, model_peak[shadow_peak_chain][63:32], 32'hffffffff,
                 $sformatf("packet %0d, live peak map word 1 after a mask word-0 read", record));
    end else begin
      for (int w = 1; w < 3; w++) begin
        reg_expect(peak_addr + 8'(w), old_peak[32 * w +: 32], 32'hffffffff,
                   $sformatf("packet %0d, peak map shadow word %0d", record, w));
      end
      reg_expect(mask_addr + 8'd1, model_mask[63:32], 32'hffffffff,
                 $sformatf("packet %0d, live mask word 1 after a peak word-0 read", record));
    end
  endtask

  task automatic check_commit(input int record, input longint at, input int line);
    logic [95:0] old_mask;
    logic [95:0] old_peak;
    string what;
    what = $sformatf("packet %0d", record);
    if (expect_aborted(record)) begin
      fail($sformatf("%s: the case expects an abort, the LTF mark of line %0d is on time", what, line));
    end
    old_mask = model_mask;
    old_peak = model_peak[shadow_peak_chain];
    for (int c = 0; c < CHAINS; c++) begin
      model_peak[c] = expect_peak(record, c);
    end
    model_mask = expect_mask(record);
    if (model_mask !== expect_vote(record, int'(model_control[7:4]))) begin
      fail($sformatf("%s: case mask %024h is not the vote %024h of its peak maps", what, model_mask,
                     expect_vote(record, int'(model_control[7:4]))));
    end
    wait_cycle(at + 40);
    if (record == shadow_mask_record || record == shadow_peak_record) begin
      shadow_after(record, old_mask, old_peak);
    end
    check_maps(what);
    check_error_clear(what);
  endtask

  task automatic check_estimate(input int record);
    event_t kind;
    longint at;
    longint ltf_end;
    int line;
    logic [31:0] value;
    logic [31:0] candidates [$];
    int deviation;
    string what;
    what = $sformatf("packet %0d", record);
    next_event(kind, at, line);
    if (kind != EV_LTF_END) begin
      fail($sformatf("%s: bench event %0d before the end of the LTF", what, kind));
      return;
    end
    ltf_end = at;

    // coefficient change
    for (int c = 0; c < CHAINS; c++) begin
      candidates = {};
      if (expect_no_tone(record) || expect_gain_range(record)[c]) begin
        candidates = model_estimate[c];
      end else begin
        value = expect_w(record, c);
        for (int di = -ESTIMATE_TOLERANCE; di <= ESTIMATE_TOLERANCE; di++) begin
          for (int dq = -ESTIMATE_TOLERANCE; dq <= ESTIMATE_TOLERANCE; dq++) begin
            candidates.push_back({value[31:16] + 16'(di), value[15:0] + 16'(dq)});
          end
        end
      end
      model_estimate[c] = candidates;
      if (!model_override_en[c]) begin
        expect_coefficient(c, candidates, ltf_end + 1, ltf_end + COEF_DEADLINE);
      end
    end

    // done by the deadline
    wait_cycle(ltf_end + EST_SURE_BUSY);
    sticky_no_estimate = '0;
    do begin
      reg_read(ADDR_STATUS, value);
    end while (value[STATUS_DONE +: 8] !== 8'hff && cycle < ltf_end + COEF_DEADLINE + 300);
    if (value[STATUS_DONE +: 8] !== 8'hff) begin
      fail($sformatf("%s: DONE %02h %0d cycles after the last LTF sample", what, value[STATUS_DONE +: 8],
                     cycle - ltf_end));
    end
    if (sticky_no_estimate !== (expect_no_tone(record) ? 8'hff : expect_gain_range(record))) begin
      fail($sformatf("%s: no-estimate flags %02h, expected %02h", what, sticky_no_estimate,
                     expect_no_tone(record) ? 8'hff : expect_gain_range(record)));
    end
    sticky_no_estimate = '0;

    // estimates and tones
    deviation = 0;
    for (int c = 0; c < CHAINS; c++) begin
      reg_read(chain_addr(c, ADDR_ESTIMATE), value);
      deviation = max_deviation(deviation, value, expect_w(record, c));
      if (!within_tolerance(value, expect_w(record, c))) begin
        fail($sformatf("%s: chain %0d estimate %08h, model %08h (tolerance %0d LSB)", what, c, value,
                       expect_w(record, c), ESTIMATE_TOLERANCE));
      end
      if (in_set(value, model_estimate[c])) begin
        model_estimate[c] = {value};
        if (!model_override_en[c]) begin
          narrow_coefficient(c, value);
        end
      end else if (expect_no_tone(record) || expect_gain_range(record)[c]) begin
        fail($sformatf("%s: chain %0d estimate %08h changed with no estimate, was %s", what, c, value,
                       set_text(model_estimate[c])));
      end
      reg_read(chain_addr(c, ADDR_TONES), value);
      model_tones[c] = expect_tones(record, c);
      model_gain_range[c] = expect_gain_range(record)[c];
      if (value !== tones_model(c)) begin
        fail($sformatf("%s: chain %0d TONES %08h, expected %08h", what, c, value, tones_model(c)));
      end
    end

    note($sformatf("%s: estimates within %0d LSB of the model", what, deviation));
    if (expect_gain_range(record) != 8'h00) begin
      note($sformatf("%s: chains %08b refused their estimates for the gain range", what, expect_gain_range(record)));
    end

    // time to the new coefficient
    wait_cycle(ltf_end + COEF_DEADLINE + 16);
    for (int c = 0; c < CHAINS; c++) begin
      if (coef_pending[c] && coef_changes[c]) begin
        fail($sformatf("%s: chain %0d coefficient change still open after the deadline", what, c));
      end
      coef_pending[c] = 1'b0;
      if (coef_switched[c] && coef_changes[c]) begin
        if (coef_switch[c] - ltf_end > worst_coef_cycles) begin
          worst_coef_cycles = coef_switch[c] - ltf_end;
        end
      end
    end
  endtask

  task automatic check_abort(input int record, input longint at, input int line);
    logic [31:0] value;
    logic [95:0] map;
    string what;
    what = $sformatf("packet %0d", record);
    if (!expect_aborted(record)) begin
      fail($sformatf("%s: the case expects it to complete, the bench aborts it at line %0d", what, line));
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (!within_tolerance(model_estimate[c][0], expect_w(record, c))
          || expect_peak(record, c) !== model_peak[c] || expect_tones(record, c) !== model_tones[c]) begin
        fail($sformatf("%s: case results of chain %0d differ from the unchanged ones", what, c));
      end
    end
    if (expect_mask(record) !== model_mask) begin
      fail($sformatf("%s: case mask differs from the unchanged one", what));
    end

    wait_cycle(at + 40);
    reg_read(ADDR_STATUS, value);
    if (!sticky_error) begin
      fail($sformatf("%s: no timing-mark error after the abort at line %0d", what, line));
    end
    sticky_error = 1'b0;
    if (value[STATUS_DONE +: 8] !== 8'h00 || value[STATUS_PEAK_ANY +: 8] !== peak_any_model()) begin
      fail($sformatf("%s: STATUS %08h after the abort", what, value));
    end

    // results unchanged, as far as time allows before the next packet
    for (int c = 0; c < CHAINS && !commit_waiting() && cycle < at + 5000; c++) begin
      reg_read(chain_addr(c, ADDR_ESTIMATE), value);
      if (!in_set(value, model_estimate[c])) begin
        fail($sformatf("%s: chain %0d estimate %08h after the abort, was %s", what, c, value,
                       set_text(model_estimate[c])));
      end
      reg_expect(chain_addr(c, ADDR_TONES), tones_model(c), 32'hffffffff, what);
      read_map(chain_addr(c, ADDR_PEAK), map);
      if (map !== model_peak[c]) begin
        fail($sformatf("%s: chain %0d peak map %024h after the abort, was %024h", what, c, map, model_peak[c]));
      end
    end
  endtask

  // Bench events of the case in order, one record for each packet that completes or aborts.
  task automatic check_packets(input int first, input int last);
    event_t kind;
    longint at;
    int line;
    int record;
    record = first;
    while (record < last) begin
      if (event_kind.size() == 0) begin
        shadow_before(record);
      end
      next_event(kind, at, line);
      case (kind)
        EV_START: check_start(at, line);
        EV_STRAY: ;
        EV_UNSURE: fail($sformatf("the mark of line %0d falls where the bench cannot tell if the estimate is done", line));
        EV_ABORT: begin
          check_abort(record, at, line);
          record++;
        end
        EV_COMMIT: begin
          check_commit(record, at, line);
          check_estimate(record);
          record++;
        end
        default: fail($sformatf("unexpected bench event %0d at line %0d", kind, line));
      endcase
    end
  endtask

  // Shadow checks need a packet that changes words 1 and 2 of the mask and of one peak map.
  function automatic void choose_shadow_records();
    logic [95:0] mask;
    logic [95:0] peak [CHAINS];
    mask = '0;
    for (int c = 0; c < CHAINS; c++) begin
      peak[c] = '0;
    end
    for (int record = 0; record < records; record++) begin
      if (expect_aborted(record)) begin
        continue;
      end
      if (shadow_mask_record < 0 && expect_mask(record)[95:32] != mask[95:32]) begin
        shadow_mask_record = record;
      end else if (shadow_peak_record < 0) begin
        for (int c = CHAINS - 1; c >= 0; c--) begin
          if (expect_peak(record, c)[95:32] != peak[c][95:32]) begin
            shadow_peak_record = record;
            shadow_peak_chain = c;
          end
        end
      end
      mask = expect_mask(record);
      for (int c = 0; c < CHAINS; c++) begin
        peak[c] = expect_peak(record, c);
      end
    end
  endfunction

  task automatic play_case(input string name);
    write_case_registers();
    case_next = 0;
    case_last = stim_count;
    start_stream();
    check_packets(0, records);
    while (case_next < case_last) begin
      @(posedge core_clk);
    end
    wait_cycle(cycle + 200);
    if (commit_waiting() || event_kind.size() > 0 && event_kind[0] == EV_ABORT) begin
      fail($sformatf("case %s has %0d records, and the bench saw more packets", name, records));
    end
  endtask

  // Lines of the detect mark and of the deciding mark of one record, found by walking the marks
  // as the sequencer does, with the estimate taken to last until the deadline.
  function automatic void record_lines(input int record, output int start_line, output int end_line);
    int state;
    int count;
    int outcome;
    int busy_until;
    start_line = -1;
    end_line = -1;
    state = 0;
    count = 0;
    outcome = 0;
    busy_until = 0;
    for (int line = 0; line < stim_count; line++) begin
      bit detect;
      bit ltf;
      bit decided;
      detect = stim[line][256];
      ltf = stim[line][257];
      decided = 1'b0;
      if (state == 3 && line > busy_until) begin
        state = 0;
      end
      case (state)
        0: begin
          if (detect) begin
            state = 1;
            count = 0;
            start_line = line;
          end
        end
        1: begin
          count++;
          if (ltf) begin
            decided = 1'b1;
            state = (count >= 1024 && count <= 1536 && count % 128 == 0) ? 2 : 0;
            count = 0;
          end else if (detect) begin
            count = 0;
            start_line = line;
          end else if (count >= 1536) begin
            decided = 1'b1;
            state = 0;
          end
        end
        2: begin
          count++;
          if (count == 1023) begin
            state = 3;
            busy_until = line + int'(COEF_DEADLINE / 7);
          end
        end
        default: ;
      endcase
      if (decided) begin
        if (outcome == record) begin
          end_line = line;
          return;
        end
        outcome++;
      end
    end
  endfunction

  // RUNS
  task automatic run_workload();
    watchdog_cycles = 700000;
    power_up();
    clear_throughput();
    load_case("workload");
    play_case("workload");
    stop_stream();
    wait_cycle(cycle + 20);
    print_figures();
  endtask

  task automatic print_figures();
    real worst_rate;
    worst_rate = 0.0;
    for (int c = 0; c < CHAINS; c++) begin
      real rate;
      if (count_out[c] < 2) begin
        fail($sformatf("chain %0d: fewer than two corrected samples", c));
        continue;
      end
      rate = real'(last_out[c] - first_out[c]) / real'(count_out[c] - 1);
      if (rate > worst_rate) begin
        worst_rate = rate;
      end
    end
    if (worst_coef_cycles < 0) begin
      fail("no packet changed the coefficient, so coef_cycles is not measured");
    end
    $display("FIGURE cycles_per_sample %0.3f", worst_rate);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE coef_cycles %0d", worst_coef_cycles);
  endtask

  task automatic run_jammer();
    watchdog_cycles = 500000;
    power_up();
    load_case("jammer");
    choose_shadow_records();
    if (shadow_mask_record < 0 || shadow_peak_record < 0) begin
      fail("the jammer case has no packets that change the mask and a peak map in words 1 and 2");
    end
    play_case("jammer");

    // vote thresholds on the last peak maps
    for (int threshold = 0; threshold <= 9; threshold++) begin
      logic [95:0] map;
      reg_write(ADDR_CONTROL, 32'(threshold << 4) | 32'h1);
      read_map(ADDR_MASK, map);
      if (map !== model_mask) begin
        fail($sformatf("vote threshold %0d: mask %024h, expected %024h", threshold, map, model_mask));
      end
    end
    write_case_registers();
    stop_stream();

    // jammers at the upper band edge, no shadow reads
    shadow_mask_record = -1;
    shadow_peak_record = -1;
    shadow_read_record = -1;
    load_case("edge");
    play_case("edge");
    stop_stream();
  endtask

  task automatic run_plain_case(input string name);
    watchdog_cycles = 500000;
    power_up();
    load_case(name);
    play_case(name);
    stop_stream();
  endtask

  // Drive one sample onto a given core edge, with the stream stopped.
  task automatic drive_at(input longint at, input logic [255:0] words, input logic [1:0] marks);
    do begin
      @(negedge core_clk);
    end while (cycle < at);
    if (cycle != at) begin
      fail($sformatf("bench missed core edge %0d", at));
    end
    drive_sample(words, marks, -1);
    @(negedge core_clk);
    drive_idle();
    gap = 1;
  endtask

  function automatic void drop_events();
    event_kind = {};
    event_cycle = {};
    event_line = {};
  endfunction

  task automatic inject(input logic [1:0] marks);
    inject_marks = marks;
    wait (inject_marks == 2'b00);
  endtask

  function automatic int first_record(input bit jammed);
    logic [95:0] any;
    for (int record = 0; record < records; record++) begin
      any = '0;
      for (int c = 0; c < CHAINS; c++) begin
        any |= expect_peak(record, c);
      end
      if (!expect_aborted(record) && (any != '0) == jammed) begin
        return record;
      end
    end
    return -1;
  endfunction

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    longint edge0;
    int jammed;
    int clean;
    int first_line;
    int last_line;
    event_t kind;
    longint at;
    int line;
    watchdog_cycles = 250000;
    power_up();
    start_stream();

    // state that a core reset must clear
    reg_write(ADDR_CONTROL, 32'h00000031);
    reg_write(ADDR_DET_THRESHOLD, 32'h00abcdef);
    for (int c = 0; c < CHAINS; c++) begin
      reg_write(chain_addr(c, ADDR_OVERRIDE), $urandom());
      if (c % 2 == 0) begin
        reg_write(chain_addr(c, ADDR_OVERRIDE_EN), 32'h1);
      end
      wait_cycle(cycle + 16);
    end
    inject(2'b01);
    wait_samples(200);

    // core reset in mid-packet, with a detect mark on edge 7 that must be dropped
    stop_stream();
    core_reset_assert();
    repeat (6) @(posedge core_clk);
    core_reset_release();
    edge0 = cycle;
    drive_at(edge0 + 7, random_samples(), 2'b01);
    start_stream();
    check_register_file("after a core reset", 1'b0);
    status_expect(32'h0, 32'hffffffff, "after a core reset");
    wait_samples(1540);
    status_expect(32'h0, 32'h1 << STATUS_ERROR,
                  "detect mark on edge 7 or the packet before the reset was not dropped");
    drop_events();

    // core reset with a sample and detect mark on edge 8, and a request as the reset ends
    stop_stream();
    core_reset_assert();
    repeat (5) @(posedge core_clk);
    core_reset_release();
    edge0 = cycle;
    fork
      begin
        drive_at(edge0 + 8, random_samples(), 2'b01);
        drive_at(edge0 + 15, random_samples(), 2'b10);
      end
      begin
        wait_cycle(edge0 + 8);
        reg_write(ADDR_DET_THRESHOLD, 32'h00001234);
      end
    join
    start_stream();
    reg_expect(ADDR_DET_THRESHOLD, 32'h00001234, 32'hffffffff, "request as the core reset ends");
    status_expect(32'h1 << STATUS_ERROR, 32'h1 << STATUS_ERROR, "detect mark on edge 8 not taken");
    drop_events();

    // request pending through a core reset
    core_reset_assert();
    fork
      begin
        repeat (30) @(posedge reg_clk);
        core_reset_release();
        edge0 = cycle;
      end
      reg_write(ADDR_DET_THRESHOLD, 32'h00005678);
    join
    if (csr_ack_cycle < edge0 + 8) begin
      fail($sformatf("request acknowledged at core edge %0d, before the core left reset at edge %0d",
                     csr_ack_cycle, edge0 + 8));
    end
    reg_expect(ADDR_DET_THRESHOLD, 32'h00005678, 32'hffffffff, "write pending through a core reset");

    // core reset in mid-read or mid-write, swept over the request
    // OVERRIDE(5) is used with its enable low, so that no coefficient changes.
    for (int trial = 0; trial < 30; trial++) begin
      bit write;
      longint delay;
      write = trial % 3 == 2;
      previous = $urandom();
      written = $urandom();
      delay = 2 * trial;
      reg_write(chain_addr(5, ADDR_OVERRIDE), previous);
      fork
        csr_access(write, chain_addr(5, ADDR_OVERRIDE), written, value);
        begin
          wait (csr_req === 1'b1);
          wait_cycle(cycle + delay);
          core_reset_assert();
          repeat (5) @(posedge core_clk);
          core_reset_release();
        end
      join
      if (!write && value !== previous && value !== 32'h0) begin
        fail($sformatf("read across a core reset returned %08h, expected %08h or the reset value 0",
                       value, previous));
      end
      reg_read(chain_addr(5, ADDR_OVERRIDE), value);
      if (value !== 32'h0 && !(write && value === written)) begin
        fail($sformatf("OVERRIDE(5) %08h after a %0s across a core reset, expected 0%0s", value,
                       write ? "write" : "read", write ? $sformatf(" or %08h", written) : ""));
      end
      model_override[5] = value;
    end
    drop_events();

    // register-port reset in mid-request, and a request in the first cycle after it
    for (int trial = 0; trial < 6; trial++) begin
      bit acked;
      previous = model_det_threshold;
      written = $urandom();
      csr_raise(1'b1, ADDR_DET_THRESHOLD, written);
      repeat (trial) @(posedge reg_clk);
      #2.0;
      reg_rst_n = 1'b0;
      @(negedge reg_clk);
      csr_req = 1'b0;
      repeat (5) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;

      // the read is first high at edge 2 (held into the end of the reset) or edge 3 (first cycle after it)
      repeat (2 + trial % 2) @(posedge reg_clk);
      csr_raise(1'b0, ADDR_DET_THRESHOLD, 32'h0);
      csr_wait_ack(acked);
      value = csr_rdata;
      csr_finish();
      if (!acked) begin
        fail("request in the first cycle after a register-port reset was not taken");
      end else if (value !== previous && value !== written) begin
        fail($sformatf("DET_THRESHOLD read %08h after a register-port reset, expected %08h or %08h",
                       value, previous, written));
      end
      reg_expect(ADDR_DET_THRESHOLD, value, 32'hffffffff, "second read after a register-port reset");
      model_det_threshold = value;
    end
    check_register_file("after register-port resets", 1'b0);

    // core reset between a jammed packet and a clean one
    load_case("short");
    clean = first_record(1'b0);
    load_case("jammer");
    jammed = first_record(1'b1);
    if (jammed < 0 || clean < 0) begin
      fail("the cases hold no jammed or no clean packet");
      return;
    end
    stop_stream();
    record_lines(jammed, first_line, last_line);
    write_case_registers();
    case_next = first_line - 8;
    case_last = last_line + 200;
    drop_events();
    start_stream();
    do begin
      next_event(kind, at, line);
    end while (kind == EV_START);
    if (kind != EV_COMMIT) begin
      fail($sformatf("jammed packet %0d was not accepted", jammed));
    end
    check_commit(jammed, at, line);
    core_reset_assert();
    repeat (6) @(posedge core_clk);
    core_reset_release();
    wait_cycle(cycle + 20);
    check_maps("after a core reset that followed a jammed packet");
    status_expect(32'h0, 32'hffffffff, "after a core reset that followed a jammed packet");

    stop_stream();
    load_case("short");
    record_lines(clean, first_line, last_line);
    write_case_registers();
    case_next = first_line - 8;
    case_last = last_line + 200;
    drop_events();
    start_stream();
    do begin
      next_event(kind, at, line);
    end while (kind == EV_START);
    if (kind != EV_COMMIT) begin
      fail($sformatf("clean packet %0d was not accepted", clean));
    end
    check_commit(clean, at, line);
    stop_stream();
    drop_events();
  endtask

  task automatic run_registers();
    logic [31:0] patterns [4];
    logic [31:0] first;
    logic [31:0] second;
    longint abort_at;
    int seen;
    watchdog_cycles = 250000;
    power_up();
    start_stream();

    // identification and reset values
    check_register_file("reset values", 1'b0);
    status_expect(32'h0, 32'hffffffff, "reset values");

    // read-write registers
    for (int a = 0; a < 256; a++) begin
      if (!is_read_write(8'(a))) begin
        continue;
      end
      patterns[0] = 32'hffffffff;
      patterns[1] = 32'h5a5a5a5a;
      patterns[2] = 32'ha5a5a5a5 ^ 32'(a);
      patterns[3] = $urandom();
      if (8'(a) == ADDR_CONTROL) begin
        patterns[0] = 32'hfffffffe;
        patterns[3] = 32'h00000021;
      end
      foreach (patterns[i]) begin
        reg_write(8'(a), patterns[i]);
        reg_expect(8'(a), patterns[i] & write_fields(8'(a)), 32'hffffffff, "read-write register");
        wait_cycle(cycle + 16);
      end
    end
    check_register_file("after writes to every read-write register", 1'b0);

    // writes to read-only and unmapped addresses
    for (int a = 0; a < 256; a++) begin
      if (!is_read_write(8'(a)) && (is_mapped(8'(a)) || a % 5 == 0 || a == 255)) begin
        reg_write(8'(a), 32'hffffffff);
      end
    end
    check_register_file("after writes to read-only and unmapped addresses", 1'b1);
    status_expect(32'h0, 32'hffffffff, "after a write to STATUS");

    // vote threshold 0 masks every tone
    reg_write(ADDR_CONTROL, 32'h00000001);
    check_register_file("vote threshold 0", 1'b0);
    reg_write(ADDR_CONTROL, 32'h00000021);

    // requests back to back on one address
    reg_write(ADDR_DET_THRESHOLD, 32'h00000011);
    reg_expect(ADDR_DET_THRESHOLD, 32'h00000011, 32'hffffffff, "back-to-back");
    reg_write(ADDR_DET_THRESHOLD, 32'h00000022);
    reg_write(ADDR_DET_THRESHOLD, 32'h00000033);
    reg_expect(ADDR_DET_THRESHOLD, 32'h00000033, 32'hffffffff, "back-to-back");
    reg_expect(ADDR_ID, ID_VALUE, 32'hffffffff, "back-to-back");
    reg_expect(ADDR_DET_THRESHOLD, 32'h00000033, 32'hffffffff, "back-to-back");

    // estimate enable off ignores the marks
    reg_write(ADDR_CONTROL, 32'h00000020);
    inject(2'b01);
    inject(2'b10);
    wait_samples(2);
    status_expect(32'h0, 32'hffffffff, "marks with estimation disabled");
    reg_write(ADDR_CONTROL, 32'h00000021);
    inject(2'b01);
    inject(2'b10);
    wait_samples(2);
    status_expect(32'h1 << STATUS_ERROR, 32'hffffffff, "misplaced LTF mark");
    status_expect(32'h0, 32'hffffffff, "STATUS read after a clearing read");

    // an error set in the cycle of a STATUS read must still be seen once
    for (int trial = 0; trial < 48; trial++) begin
      wait_cycle(cycle + $urandom_range(0, 12));
      inject(2'b01);
      abort_at = cycle + 7;
      fork
        inject(2'b10);
        begin
          wait_cycle(abort_at - 36 + trial);
          reg_read(ADDR_STATUS, first);
        end
      join
      reg_read(ADDR_STATUS, second);
      seen = int'(first[STATUS_ERROR]) + int'(second[STATUS_ERROR]);
      if (seen != 1) begin
        fail($sformatf("timing-mark error seen by %0d of two STATUS reads around it (trial %0d)", seen, trial));
      end
      sticky_error = 1'b0;
    end
    drop_events();
    stop_stream();
  endtask

  // Override values include full-scale ones, so that both saturation limits are reached.
  function automatic logic [31:0] random_coefficient();
    case ($urandom_range(0, 7))
      0: return 32'h80008000;
      1: return 32'h7fff7fff;
      2: return 32'h7fff8000;
      3: return 32'h00000000;
      default: return {16'($urandom_range(0, 16'hffff)), 16'($urandom_range(0, 16'hffff))};
    endcase
  endfunction

  task automatic run_override();
    int chain;
    int masked;
    int first_line;
    int last_line;
    watchdog_cycles = 200000;
    power_up();
    start_stream();

    // every chain on its own value
    for (int c = 0; c < CHAINS; c++) begin
      reg_write(chain_addr(c, ADDR_OVERRIDE), random_coefficient());
      wait_cycle(cycle + 16);
      reg_write(chain_addr(c, ADDR_OVERRIDE_EN), 32'h1);
      wait_cycle(cycle + 16);
    end

    // random switching while streaming
    for (int step = 0; step < 60; step++) begin
      chain = $urandom_range(0, CHAINS - 1);
      if ($urandom_range(0, 2) == 0) begin
        reg_write(chain_addr(chain, ADDR_OVERRIDE_EN), 32'(!model_override_en[chain]));
      end else begin
        reg_write(chain_addr(chain, ADDR_OVERRIDE), random_coefficient());
      end
      wait_cycle(cycle + 16 + $urandom_range(0, 20));
    end
    check_register_file("after override switching", 1'b0);

    // a packet while half of the chains use their override
    load_case("short");
    for (int c = 0; c < CHAINS; c++) begin
      reg_write(chain_addr(c, ADDR_OVERRIDE_EN), 32'(c % 2));
      wait_cycle(cycle + 16);
    end
    stop_stream();
    record_lines(0, first_line, last_line);
    write_case_registers();
    case_next = first_line - 8;
    case_last = last_line + 1024 + 700;
    drop_events();
    start_stream();

    // marks in LTF accumulation and early in the estimate are ignored
    fork
      begin
        while (case_next < last_line + 300) begin
          @(posedge core_clk);
        end
        inject(2'b01);
        while (case_next < last_line + 1024 + 60) begin
          @(posedge core_clk);
        end
        inject(2'b01);
        inject(2'b10);
      end
    join_none
    check_packets(0, 1);
    for (int c = 1; c < CHAINS; c += 2) begin
      reg_write(chain_addr(c, ADDR_OVERRIDE_EN), 32'h0);
      wait_cycle(cycle + 16);
    end
    check_register_file("after the packet", 1'b0);

    // the same packet with every tone masked keeps the estimates and tones
    masked = add_masked_record(0);
    reg_write(ADDR_CONTROL, 32'h00000001);
    stop_stream();
    case_next = first_line - 8;
    case_last = last_line + 1024 + 700;
    drop_events();
    start_stream();
    check_packets(masked, masked + 1);
    write_case_registers();
    stop_stream();
    drop_events();
  endtask

  // A copy of a record for vote threshold 0: same peak maps, every tone masked, no tone used,
  // and the estimates and tones of the packet before.
  function automatic int add_masked_record(input int source);
    int record;
    record = records;
    for (int line = 0; line < RECORD_LINES; line++) begin
      expect_lines[RECORD_LINES * record + line] = expect_lines[RECORD_LINES * source + line];
    end
    for (int c = 0; c < CHAINS; c++) begin
      expect_lines[RECORD_LINES * record + c] = 96'(model_estimate[c][0]);
      expect_lines[RECORD_LINES * record + 8 + c] = 96'(model_tones[c]);
    end
    expect_lines[RECORD_LINES * record + 24] = '1;
    expect_lines[RECORD_LINES * record + 25] = 96'h1;
    records++;
    return record;
  endfunction

  // REGISTER ACCESS ACROSS A CORE RESET
  // Edges are counted from R0, the reg_clk edge at which the port takes the request: C1 is the first
  // core_clk edge after it, and the core acknowledge rises at C13. A core reset asserted after edge
  // C(offset) is first sampled at A = C(offset + 1), so the core has acknowledged the request by A
  // from offset 12 on.
  localparam int CORE_ACK_EDGE = 13;
  localparam int ACKED_OFFSET = CORE_ACK_EDGE - 1;

  // Raise a request and return the count of core edges before R0.
  task automatic csr_raise_taken(input bit write, input logic [7:0] addr, input logic [31:0] data,
                                 output longint r0);
    if (csr_ack !== 1'b0) begin
      fail("request raised while csr_ack is still high");
    end
    csr_raise(write, addr, data);
    @(posedge reg_clk);
    r0 = cycle;
  endtask

  task automatic core_reset_after(input longint r0, input int offset, input int length);
    do begin
      @(posedge core_clk);
    end while (cycle < r0 + offset - 1);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    core_reset_release();
  endtask

  // The probe build reads u_regfile.core_ack by its hierarchical name and checks the predicted edge
  // of the acknowledge against it.
  task automatic check_ack_edge(input longint r0, input int offset);
    if (probes && offset >= ACKED_OFFSET && core_ack_rise != r0 + CORE_ACK_EDGE) begin
      fail($sformatf("core acknowledge first sampled high at C%0d, expected C%0d",
                     core_ack_rise - r0 + 1, CORE_ACK_EDGE + 1));
    end
  endtask

  // Abort a packet with a detect mark and an LTF mark on the next sample, to set the error flag.
  task automatic raise_timing_error();
    inject(2'b01);
    inject(2'b10);
    wait_samples(2);
  endtask

  task automatic run_access();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    longint r0;
    longint release_edge;
    bit acked;
    int stale;
    int repeated;
    watchdog_cycles = 200000;
    power_up();
    start_stream();

    // reads of DET_THRESHOLD and OVERRIDE(5) with a core reset swept over the acknowledge
    stale = 0;
    for (int offset = 1; offset <= 49; offset += 2) begin
      logic [7:0] addr;
      addr = offset % 4 == 1 ? ADDR_DET_THRESHOLD : chain_addr(5, ADDR_OVERRIDE);
      previous = $urandom() | 32'h1;
      reg_write(addr, previous);
      wait_cycle(cycle + 16);
      csr_raise_taken(1'b0, addr, 32'h0, r0);
      fork
        core_reset_after(r0, offset, 6);
        csr_wait_ack(acked);
      join
      value = csr_rdata;
      csr_finish();
      check_ack_edge(r0, offset);
      if (!acked) begin
        fail($sformatf("read with a core reset after C%0d was not acknowledged", offset));
      end else if (offset >= ACKED_OFFSET && value !== previous) begin
        fail($sformatf("read of %02h acknowledged by the core before a reset after C%0d returned %08h, expected %08h",
                       addr, offset, value, previous));
      end else if (offset < ACKED_OFFSET && value !== reset_value(addr)) begin
        fail($sformatf("read of %02h cut off by a reset after C%0d returned %08h, expected the reset value %08h",
                       addr, offset, value, reset_value(addr)));
      end
      stale += int'(value === previous);
      reg_expect(addr, reset_value(addr), 32'hffffffff, $sformatf("after a read across a reset after C%0d", offset));
    end
    note($sformatf("reads across a core reset: %0d of 25 returned the data from before the reset", stale));

    // STATUS reads acknowledged before the reset, and an error flag set after it that they must not clear
    for (int offset = ACKED_OFFSET; offset <= 39; offset += 3) begin
      raise_timing_error();
      wait_cycle(cycle + 40);
      csr_raise_taken(1'b0, ADDR_STATUS, 32'h0, r0);
      fork
        core_reset_after(r0, offset, 6);
        csr_wait_ack(acked);
        begin
          wait (core_rst_n === 1'b0);
          wait (core_rst_n === 1'b1);
          release_edge = cycle;
          stop_stream();
          drive_at(release_edge + 8, random_samples(), 2'b01);
          drive_at(release_edge + 15, random_samples(), 2'b10);
          start_stream();
        end
      join
      value = csr_rdata;
      csr_finish();
      check_ack_edge(r0, offset);
      if (!acked || value[STATUS_ERROR] !== 1'b1) begin
        fail($sformatf("STATUS read with a core reset after C%0d returned %08h, expected the error flag from before",
                       offset, value));
      end
      wait_cycle(release_edge + 160);
      status_expect(32'h1 << STATUS_ERROR, 32'h1 << STATUS_ERROR,
                    $sformatf("error flag after a STATUS read acknowledged before a reset after C%0d", offset));
      sticky_error = 1'b0;
      drop_events();
    end

    // writes of OVERRIDE_EN(2) with a core reset swept over the acknowledge
    // OVERRIDE(2) stays 0, so that the coefficient in effect is 0 whichever way the write goes.
    repeated = 0;
    for (int offset = 1; offset <= 49; offset += 2) begin
      csr_raise_taken(1'b1, chain_addr(2, ADDR_OVERRIDE_EN), 32'h1, r0);
      fork
        core_reset_after(r0, offset, 6);
        csr_wait_ack(acked);
      join
      csr_finish();
      check_ack_edge(r0, offset);
      if (!acked) begin
        fail($sformatf("write with a core reset after C%0d was not acknowledged", offset));
      end
      reg_read(chain_addr(2, ADDR_OVERRIDE_EN), value);
      if (offset >= ACKED_OFFSET && value !== 32'h0) begin
        fail($sformatf("OVERRIDE_EN(2) %08h after a write acknowledged by the core before a reset after C%0d", value,
                       offset));
      end else if (offset < ACKED_OFFSET && value !== 32'h1) begin
        fail($sformatf("OVERRIDE_EN(2) %08h after a write cut off by a reset after C%0d", value, offset));
      end
      repeated += int'(value === 32'h1);
      if (value !== 32'h0) begin
        reg_write(chain_addr(2, ADDR_OVERRIDE_EN), 32'h0);
      end
    end
    note($sformatf("writes across a core reset: %0d of 25 applied after the reset", repeated));

    // write acknowledged at the port, with csr_req still high when the reset starts
    for (int held = 0; held < 4; held++) begin
      csr_raise_taken(1'b1, chain_addr(6, ADDR_OVERRIDE_EN), 32'h1, r0);
      csr_wait_ack(acked);
      if (!acked) begin
        fail("write of OVERRIDE_EN(6) was not acknowledged");
      end
      repeat (held) @(posedge reg_clk);
      core_reset_assert();
      repeat (6) @(posedge core_clk);
      core_reset_release();
      repeat (held) @(posedge reg_clk);
      wait_cycle(cycle + 80);
      csr_finish();
      reg_expect(chain_addr(6, ADDR_OVERRIDE_EN), 32'h0, 32'hffffffff,
                 $sformatf("write acknowledged and held %0d reg_clk cycles into a core reset", held));
    end

    // requests raised from 24 core cycles before the end of a core reset to 24 after it
    // A read must return the reset value and not the value written before the reset.
    for (int lead = -24; lead <= 24; lead += 4) begin
      bit write;
      write = lead % 8 == 0;
      written = $urandom() | 32'h1;
      reg_write(ADDR_DET_THRESHOLD, written);
      core_reset_assert();
      fork
        begin
          repeat (12) @(posedge core_clk);
          core_reset_release();
        end
        begin
          wait_cycle(cycle + 12 + lead);
          csr_raise(write, ADDR_DET_THRESHOLD, ~written);
        end
      join
      csr_wait_ack(acked);
      value = csr_rdata;
      csr_finish();
      if (!acked) begin
        fail($sformatf("request raised %0d core cycles from the end of a core reset was not acknowledged", lead));
      end else if (!write && value !== DET_THRESHOLD_RESET) begin
        fail($sformatf("read raised %0d core cycles from the end of a core reset returned %08h, expected %08h", lead,
                       value, DET_THRESHOLD_RESET));
      end
      if (write) begin
        model_det_threshold = ~written;
      end
      reg_expect(ADDR_DET_THRESHOLD, model_det_threshold, 32'hffffffff,
                 $sformatf("%s raised %0d core cycles from the end of a core reset", write ? "write" : "read", lead));
    end
    check_register_file("after the accesses across core resets", 1'b0);
    stop_stream();
    drop_events();
  endtask

  // PEAK RESULTS AND AN ABORTED TRAINING
  // A jammed packet commits its peak maps, then a false detect mark on a jammer alone runs the STF
  // transform and the detector and aborts at sample 1,536 for want of an LTF mark.
  // With k the edge that takes the LTF-marked sample, peak_update rises at k + 7 and the STATUS field
  // loads at k + 8, the edge at which the bench samples the strobe high.
  localparam int PEAK_STROBE_EDGE = 8;

  task automatic run_peaks();
    logic [31:0] value;
    logic [95:0] map;
    logic [95:0] kept_peak [CHAINS];
    logic [95:0] kept_mask;
    logic [31:0] kept_estimate [CHAINS];
    logic [31:0] kept_tones [CHAINS];
    longint strobes_before;
    longint detect_at;
    int jammed;
    int first_line;
    int last_line;
    event_t kind;
    longint at;
    int line;
    watchdog_cycles = 150000;
    power_up();
    load_case("jammer");
    jammed = first_record(1'b1);
    if (jammed < 0) begin
      fail("the jammer case holds no jammed packet");
      return;
    end
    record_lines(jammed, first_line, last_line);
    write_case_registers();
    case_next = first_line - 8;
    case_last = last_line + 1024 + 64;
    drop_events();
    strobes_before = peak_strobes;
    start_stream();

    // jammed packet
    do begin
      next_event(kind, at, line);
    end while (kind == EV_START);
    if (kind != EV_COMMIT) begin
      fail($sformatf("jammed packet %0d was not accepted", jammed));
      return;
    end
    for (int c = 0; c < CHAINS; c++) begin
      model_peak[c] = expect_peak(jammed, c);
    end
    model_mask = expect_mask(jammed);
    wait_cycle(at + 40);
    if (probes) begin
      if (peak_strobes - strobes_before != 1) begin
        fail($sformatf("%0d peak strobes for one accepted LTF mark", peak_strobes - strobes_before));
      end else if (peak_strobe_cycle != at + PEAK_STROBE_EDGE) begin
        fail($sformatf("peak strobe seen at edge k + %0d of the accepted LTF mark, expected k + %0d",
                       peak_strobe_cycle - at, PEAK_STROBE_EDGE));
      end else if (peak_strobe_any !== peak_any_model()) begin
        fail($sformatf("peak_any %02h at the register file with the strobe, expected %02h", peak_strobe_any,
                       peak_any_model()));
      end
    end

    // two STATUS reads with no packet between them
    b0_reads = {};
    status_expect({16'd0, peak_any_model(), 8'd0}, 32'h0000ff00, "first STATUS read after the jammed packet");
    status_expect({16'd0, peak_any_model(), 8'd0}, 32'h0000ff00, "second STATUS read after the jammed packet");
    if (probes) begin
      if (b0_reads.size() != 2) begin
        fail($sformatf("%0d STATUS read strobes for two reads", b0_reads.size()));
      end else if (b0_reads[0] !== 1'b1 || b0_reads[1] !== 1'b0) begin
        fail($sformatf("B0 peak flag read as %0b then %0b, expected 1 then 0", b0_reads[0], b0_reads[1]));
      end else begin
        note("B0 peak flag modelled from the strobe reads 1 then 0");
      end
    end
    check_maps($sformatf("packet %0d", jammed));
    check_error_clear($sformatf("packet %0d", jammed));
    check_estimate(jammed);

    // false detect mark on a jammer alone, no LTF mark
    for (int c = 0; c < CHAINS; c++) begin
      kept_peak[c] = model_peak[c];
      kept_estimate[c] = model_estimate[c][0];
      kept_tones[c] = tones_model(c);
    end
    kept_mask = model_mask;
    jammer_bin = stf_bin(20);
    for (int c = 0; c < CHAINS; c++) begin
      if (kept_peak[c][20] || kept_peak[c][75]) begin
        fail("the jammed packet already has peaks at the false packet's tones");
      end
    end
    wait_samples(40);
    drop_events();
    strobes_before = peak_strobes;
    inject(2'b01);
    next_event(kind, detect_at, line);
    if (kind != EV_START) begin
      fail("the false detect mark did not start a packet");
    end
    next_event(kind, at, line);
    if (kind != EV_ABORT) begin
      fail("the packet without an LTF mark did not abort");
    end
    wait_cycle(at + 40);
    jammer_bin = -1;
    b0_reads = {};
    reg_read(ADDR_STATUS, value);
    if (!sticky_error) begin
      fail("no timing-mark error after the training without an LTF mark");
    end
    sticky_error = 1'b0;
    if (value[STATUS_DONE +: 8] !== 8'h00 || value[STATUS_PEAK_ANY +: 8] !== peak_any_model()) begin
      fail($sformatf("STATUS %08h after the aborted training, expected DONE 00 and peak_any %02h", value,
                     peak_any_model()));
    end
    read_map(ADDR_MASK, map);
    if (map !== kept_mask) begin
      fail($sformatf("mask %024h after the aborted training, was %024h", map, kept_mask));
    end
    for (int c = 0; c < CHAINS; c++) begin
      read_map(chain_addr(c, ADDR_PEAK), map);
      if (map !== kept_peak[c]) begin
        fail($sformatf("chain %0d peak map %024h after the aborted training, was %024h", c, map, kept_peak[c]));
      end
      reg_expect(chain_addr(c, ADDR_ESTIMATE), kept_estimate[c], 32'hffffffff, "after the aborted training");
      reg_expect(chain_addr(c, ADDR_TONES), kept_tones[c], 32'hffffffff, "after the aborted training");
    end
    if (probes) begin
      if (peak_strobes != strobes_before) begin
        fail($sformatf("%0d peak strobes during the aborted training", peak_strobes - strobes_before));
      end
      if (b0_reads.size() == 0 || b0_reads[0] !== 1'b0) begin
        fail("B0 peak flag set by the aborted training");
      end
    end
    wait_samples(20);
    stop_stream();
    drop_events();
  endtask

  // FINISH
  task automatic finish_run();
    wait_cycle(cycle + 10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      for (int c = 0; c < CHAINS; c++) begin
        if (sample_errors[c] > 0) begin
          $display("ERROR %s: %0d corrected samples of chain %0d were wrong", test_name, sample_errors[c], c);
        end
      end
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $fatal(1);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL: watchdog in run %s", test_name);
      $fatal(1);
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    probes = $test$plusargs("probes");
`ifndef IQC_TB_PROBES
    if (probes) begin
      fail("+probes needs a bench built with IQC_TB_PROBES");
    end
`endif
    void'($urandom(seed));
    reset_models();
    for (int c = 0; c < CHAINS; c++) begin
      sample_errors[c] = 0;
      last_corrected[c] = '0;
      count_out[c] = 0;
      first_out[c] = 0;
      last_out[c] = 0;
      coef_changes[c] = 1'b0;
      coef_from[c] = 0;
      coef_by[c] = 0;
      coef_switch[c] = 0;
    end
    if (!(test_name inside {"workload", "resets", "registers", "override", "jammer", "marks", "deepfade",
                            "offset", "weak", "peaks", "access"})) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
    setup_done = 1'b1;
  end

  // RUN PROCESSES
  // Each run has a process of its own, which the simulator compiles as a function of its own.
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      void'($urandom(seed));
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "resets") begin
      void'($urandom(seed));
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "registers") begin
      void'($urandom(seed));
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "override") begin
      void'($urandom(seed));
      run_override();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "jammer") begin
      void'($urandom(seed));
      run_jammer();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name inside {"marks", "deepfade", "offset", "weak"}) begin
      void'($urandom(seed));
      run_plain_case(test_name);
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "peaks") begin
      void'($urandom(seed));
      run_peaks();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "access") begin
      void'($urandom(seed));
      run_access();
      finish_run();
    end
  end

endmodule
