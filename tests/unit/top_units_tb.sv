`timescale 1ps/1ps

// State shared by the top-unit bench and its chain stand-ins.
package top_units_bench;

  localparam int CHAINS = 8;

  typedef enum int {
    CMD_STF,
    CMD_LTF,
    CMD_ABORT
  } command_kind_t;

  typedef struct {
    longint        edge_number;
    int            chain;
    command_kind_t kind;
    logic [31:0]   word;
    logic          valid;
  } command_t;

  longint      core_edge;                    // number of the core_clk edge being processed
  command_t    commands[$];                  // sequencer commands as the chains take them
  longint      reset_release_edge[CHAINS];   // first edge that samples a chain's core_rst_n high
  logic [95:0] peak_value[CHAINS];
  logic        peak_any_value[CHAINS];
  logic [31:0] estimate_value[CHAINS];
  logic [6:0]  tones_value[CHAINS];
  logic        done_value[CHAINS];
  logic        no_tone_value[CHAINS];
  logic        gain_range_value[CHAINS];

endpackage

// Stand-in for the chain partition, with the chain's reset release and sample latency.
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

  import top_units_bench::*;

  int    index;
  string scope_name;

  initial begin
    scope_name = $sformatf("%m");
    index = scope_name.getc(scope_name.len() - 1) - "0";
  end

  // RESET
  // Synchronizer and unit reset register as in the chain, so that the first
  // sample is taken three edges after the port is first sampled high.
  logic rst_n_sync;
  logic rst;
  logic rst_n_seen = 1'b0;

  iqc_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    rst <= !rst_n_sync;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && !rst_n_seen) begin
      reset_release_edge[index] = core_edge;
    end
    rst_n_seen <= core_rst_n;
  end

  // INPUT REGISTERS
  logic [31:0] sample;
  logic        sample_valid;
  logic        stf_mark;
  logic        ltf_mark;
  logic        abort_mark;
  logic [95:0] mask;
  logic [31:0] threshold;
  logic [31:0] override_value;
  logic        override_enable;

  always_ff @(posedge core_clk) begin
    sample <= rx_data;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      stf_mark <= 1'b0;
      ltf_mark <= 1'b0;
      abort_mark <= 1'b0;
      mask <= '0;
      threshold <= '0;
      override_value <= '0;
      override_enable <= 1'b0;
    end else begin
      sample_valid <= rx_valid;
      stf_mark <= seq_stf_start;
      ltf_mark <= seq_ltf_start;
      abort_mark <= seq_abort;
      mask <= avoid_mask;
      threshold <= cfg_det_threshold;
      override_value <= cfg_override_value;
      override_enable <= cfg_override_en;
    end
  end

  // COMMAND LOG
  // Each command is logged with the sample that the input register took one
  // cycle earlier, which is the sample it refers to.
  always @(posedge core_clk) begin
    if (!rst) begin
      if (seq_stf_start) begin
        commands.push_back('{core_edge, index, CMD_STF, sample, sample_valid});
      end
      if (seq_ltf_start) begin
        commands.push_back('{core_edge, index, CMD_LTF, sample, sample_valid});
      end
      if (seq_abort) begin
        commands.push_back('{core_edge, index, CMD_ABORT, sample, sample_valid});
      end
    end
  end

  // COMPENSATOR STAND-IN
  // Unlike the chain, the stand-in does not hold its output data between
  // valid samples, so that the hold in the top's output register is tested.
  logic [2:0]       stage_valid;
  logic [2:0][31:0] stage_data;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage_valid <= '0;
      corrected_valid <= 1'b0;
      corrected_data <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], sample_valid};
      stage_data <= {stage_data[1:0], ~sample};
      corrected_valid <= stage_valid[2];
      corrected_data <= stage_data[2];
    end
  end

  // RESULTS
  // The bench updates these values on clock edges, so they act as registers.
  // peak_any is committed as in the chain, one edge after the input register
  // takes seq_ltf_start, while the map follows the bench at once for the vote
  // tests.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      peak_any <= 1'b0;
    end else if (ltf_mark) begin
      peak_any <= peak_any_value[index];
    end
  end

  assign peak_map = rst ? '0 : peak_value[index];
  assign status_estimate = rst ? '0 : estimate_value[index];
  assign status_tones = rst ? '0 : tones_value[index];
  assign status_done = !rst && done_value[index];
  assign status_no_tone = !rst && no_tone_value[index];
  assign status_gain_range = !rst && gain_range_value[index];

  // SCAN
  // One flop a chain, so that the joining at the top can be traced.
  logic [3:0] scan_flop;

  always_ff @(posedge core_clk) begin
    if (scan_en) begin
      scan_flop <= scan_in;
    end
  end

  assign scan_out = scan_flop;

endmodule

// Bench of the top units with both clocks: sequencer, vote, register file,
// register port, reset release and the sample path through chain stand-ins.
module top_units_tb;

  import top_units_bench::*;

  localparam int CORE_HALF = 446;
  localparam int SLOW_CORE_HALF = 15000;
  localparam int REG_HALF = 5000;
  localparam longint NEVER = 64'h0fff_ffff_ffff_ffff;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] DET_THRESHOLD = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] MASK0 = 8'h04;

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

  iqc_top dut (.*);

  // CLOCKS
  int core_half = CORE_HALF;

  always #core_half core_clk = !core_clk;

  initial begin
    #1700;
    forever #REG_HALF reg_clk = !reg_clk;
  end

  longint reg_edge = 0;

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
  end

  always @(posedge reg_clk) begin
    reg_edge <= reg_edge + 1;
  end

  // RESULT COUNT
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // SAMPLE STREAM
  bit         stream_on = 1'b0;
  int         gap = 7;
  int         gap_count = 0;
  longint     next_id = 0;
  bit         detect_at[longint];
  bit         ltf_at[longint];
  bit         stray_detect_at[longint];
  bit         stray_ltf_at[longint];
  bit         detect_at_edge[longint];
  logic [7:0] done_at[longint];
  longint     id_edge[longint];               // edge at which the top samples each id
  bit         stray_detect = 1'b0;
  bit         stray_ltf = 1'b0;
  logic [7:0] done_request = '0;
  logic [7:0] no_tone_request = '0;
  logic [7:0] gain_range_request = '0;

  always @(posedge core_clk) begin
    logic [7:0] done_now;

    done_now = done_request;
    if (stream_on && gap_count == 0) begin
      for (int c = 0; c < CHAINS; c++) begin
        rx_data[32*c +: 32] <= {4'(c), 28'(next_id)};
      end
      rx_valid <= 8'hff;
      timing_pkt_detect <= detect_at.exists(next_id) || detect_at_edge.exists(core_edge + 1);
      timing_ltf_start <= ltf_at.exists(next_id);
      id_edge[next_id] = core_edge + 1;
      stray_detect = stray_detect_at.exists(next_id);
      stray_ltf = stray_ltf_at.exists(next_id);
      if (done_at.exists(next_id)) begin
        done_now = done_now | done_at[next_id];
      end
      next_id++;
    end else begin
      rx_valid <= '0;
      timing_pkt_detect <= stray_detect;
      timing_ltf_start <= stray_ltf;
      stray_detect = 1'b0;
      stray_ltf = 1'b0;
    end
    gap_count = (gap_count + 1) % gap;
    for (int c = 0; c < CHAINS; c++) begin
      done_value[c] <= done_now[c];
      no_tone_value[c] <= no_tone_request[c];
      gain_range_value[c] <= gain_range_request[c];
    end
    done_request = '0;
    no_tone_request = '0;
    gain_range_request = '0;
  end

  task automatic wait_samples(input longint id);
    while (next_id <= id) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // RESET WINDOWS
  // The output registers are in reset from the first edge after core_rst_n
  // falls up to edge 7 after its release.
  longint reset_from[$];
  longint reset_to[$];
  longint core_release_edge = 0;
  longint reg_release_edge = 0;

  function automatic bit in_reset(input longint edge_number);
    foreach (reset_from[i]) begin
      if (edge_number >= reset_from[i] && edge_number <= reset_to[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic core_reset_assert();
    @(negedge core_clk);
    #100;
    core_rst_n = 1'b0;
    reset_from.push_back(core_edge);
    reset_to.push_back(NEVER);
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = core_edge;
    reset_to[reset_to.size() - 1] = core_edge + 7;
  endtask

  task automatic core_reset(input int cycles);
    core_reset_assert();
    repeat (cycles) @(negedge core_clk);
    core_reset_release();
  endtask

  // SAMPLE PATH CHECK
  // A sample taken at edge s leaves at edge s + 6 and is seen at edge s + 7.
  // It is dropped if the top units are in reset at any edge from s to s + 6.
  logic [255:0] input_data[16];
  logic [7:0]   input_valid[16];
  logic [255:0] expected_data = '0;
  int           stream_errors = 0;
  longint       delivered = 0;

  always @(posedge core_clk) begin
    longint     now;
    longint     taken;
    bit         dropped;
    logic [7:0] expected_valid;

    now = core_edge;
    input_data[now % 16] = rx_data;
    input_valid[now % 16] = rx_valid;
    if (now >= 8) begin
      taken = now - 7;
      dropped = 1'b0;
      for (longint e = taken; e <= taken + 6; e++) begin
        dropped = dropped || in_reset(e);
      end
      for (int c = 0; c < CHAINS; c++) begin
        expected_valid[c] = input_valid[taken % 16][c] && !dropped;
        if (in_reset(now - 1)) begin
          expected_data[32*c +: 32] = '0;
        end else if (expected_valid[c]) begin
          expected_data[32*c +: 32] = ~input_data[taken % 16][32*c +: 32];
        end
      end
      if (corrected_valid !== expected_valid || corrected_data !== expected_data) begin
        if (stream_errors < 5) begin
          $display("sample path: edge %0d valid %h expected %h data %h expected %h", now, corrected_valid,
                   expected_valid, corrected_data[31:0], expected_data[31:0]);
        end
        stream_errors++;
      end
      if (expected_valid != 0) begin
        delivered++;
      end
    end
  end

  // REGISTER PORT
  int last_latency = 0;

  task automatic csr_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    longint sampled;
    int     waited;

    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    sampled = reg_edge;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!csr_ack && waited < 2000);
    check(csr_ack, $sformatf("acknowledge of address %h", addr));
    last_latency = int'(reg_edge - 1 - sampled);
    rdata = csr_rdata;
    csr_req = 1'b0;
    do begin
      @(negedge reg_clk);
    end while (csr_ack);
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    csr_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] rdata);
    csr_access(1'b0, addr, '0, rdata);
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(addr, value);
    check(value === expected, $sformatf("%s: address %h read %h, expected %h", what, addr, value, expected));
  endtask

  function automatic logic [7:0] chain_address(input int chain, input int offset);
    return 8'(8'h10 + 16 * chain + offset);
  endfunction

  // COMMAND CHECK
  typedef struct {
    command_kind_t kind;
    longint        id;
  } expected_t;

  function automatic bit command_found(input command_kind_t kind, input longint edge_number, input int chain,
                                       input logic [31:0] word);
    foreach (commands[i]) begin
      if (commands[i].kind == kind && commands[i].edge_number == edge_number && commands[i].chain == chain
          && commands[i].word == word && commands[i].valid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_commands(input string name, input expected_t expected[$]);
    int errors;

    errors = 0;
    if (commands.size() != expected.size() * CHAINS) begin
      errors++;
    end
    foreach (expected[i]) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (!command_found(expected[i].kind, id_edge[expected[i].id] + 2, c, {4'(c), 28'(expected[i].id)})) begin
          errors++;
        end
      end
    end
    check(errors == 0, $sformatf("commands of %s", name));
    if (errors != 0) begin
      foreach (expected[i]) begin
        $display("  expected %s for id %0d at edge %0d", expected[i].kind.name(), expected[i].id,
                 id_edge[expected[i].id] + 2);
      end
      foreach (commands[i]) begin
        if (commands[i].chain == 0) begin
          $display("  chain 0 took %s at edge %0d for word %h", commands[i].kind.name(), commands[i].edge_number,
                   commands[i].word);
        end
      end
      $display("  %0d commands logged over all chains", commands.size());
    end
    commands.delete();
  endtask

  // MARK SCENARIOS
  // Offsets count valid samples from the base id, and expected commands name
  // the offset of the sample they must refer to.
  task automatic run_marks(input string name, input int sample_gap, input int samples, input int detects[$],
                           input int ltfs[$], input expected_t expected[$], input bit expect_error);
    longint      base;
    logic [31:0] status;
    bit          accepted;
    expected_t   absolute[$];

    gap = sample_gap;
    base = next_id + 4;
    foreach (detects[i]) begin
      detect_at[base + detects[i]] = 1'b1;
    end
    foreach (ltfs[i]) begin
      ltf_at[base + ltfs[i]] = 1'b1;
    end
    wait_samples(base + samples);
    wait_core(16);
    accepted = 1'b0;
    foreach (expected[i]) begin
      absolute.push_back('{expected[i].kind, base + expected[i].id});
      accepted = accepted || expected[i].kind == CMD_LTF;
    end
    check_commands(name, absolute);
    read_register(STATUS, status);
    check(status[24] == expect_error, $sformatf("error flag after %s", name));
    if (accepted) begin
      finish_packet();
    end
    detect_at.delete();
    ltf_at.delete();
  endtask

  task automatic finish_packet();
    @(negedge core_clk);
    done_request = 8'hff;
    wait_core(12);
    check(int'(dut.u_sequencer.state) == 0, "sequencer idle after every chain is done");
  endtask

  function automatic expected_t command(input command_kind_t kind, input longint offset);
    return '{kind, offset};
  endfunction

  task automatic mark_tests();
    expected_t expected[$];
    int        wrong[$];

    // every accepted LTF position, at the port cadence
    for (int j = 0; j <= 4; j++) begin
      expected = '{command(CMD_STF, 0), command(CMD_LTF, 1024 + 128 * j)};
      run_marks($sformatf("LTF mark at j = %0d", j), 7, 1024 + 128 * j + 8, '{0}, '{1024 + 128 * j}, expected, 1'b0);
    end

    // every wrong LTF position aborts on that sample
    wrong = '{1, 512, 1000, 1023, 1025, 1088, 1151, 1153, 1279, 1281, 1407, 1409, 1535};
    foreach (wrong[i]) begin
      expected = '{command(CMD_STF, 0), command(CMD_ABORT, wrong[i])};
      run_marks($sformatf("LTF mark at %0d", wrong[i]), (i % 3 == 0) ? 7 : 2, 1600, '{0}, '{wrong[i], 1536},
                expected, 1'b1);
    end

    // no LTF mark: timeout on sample 1536
    expected = '{command(CMD_STF, 0), command(CMD_ABORT, 1536)};
    run_marks("missing LTF mark", 7, 1600, '{0}, '{}, expected, 1'b1);

    // LTF mark after the timeout is ignored
    expected = '{command(CMD_STF, 0), command(CMD_ABORT, 1536)};
    run_marks("LTF mark after the timeout", 2, 1700, '{0}, '{1537, 1664}, expected, 1'b1);

    // LTF mark with no packet
    expected = '{};
    run_marks("LTF mark while idle", 2, 100, '{}, '{50}, expected, 1'b0);

    // restart before the LTF mark
    expected = '{command(CMD_STF, 0), command(CMD_STF, 300), command(CMD_LTF, 1324)};
    run_marks("restart", 2, 1330, '{0, 300}, '{1324}, expected, 1'b0);

    // restart on the timeout sample wins over the timeout
    expected = '{command(CMD_STF, 0), command(CMD_STF, 1536), command(CMD_LTF, 2560)};
    run_marks("restart on sample 1536", 1, 2570, '{0, 1536}, '{2560}, expected, 1'b0);

    // the new packet counts from the restart
    expected = '{command(CMD_STF, 0), command(CMD_STF, 1400), command(CMD_ABORT, 1536)};
    run_marks("LTF mark of the restarted packet", 2, 1600, '{0, 1400}, '{1536}, expected, 1'b1);

    // both marks on one sample
    expected = '{command(CMD_STF, 0), command(CMD_LTF, 1024)};
    run_marks("both marks while idle", 2, 1030, '{0}, '{0, 1024}, expected, 1'b0);
    expected = '{command(CMD_STF, 0), command(CMD_LTF, 1152)};
    run_marks("both marks on an LTF position", 2, 1160, '{0, 1152}, '{1152}, expected, 1'b0);
    expected = '{command(CMD_STF, 0), command(CMD_ABORT, 700)};
    run_marks("both marks off an LTF position", 2, 1600, '{0, 700}, '{700}, expected, 1'b1);

    // marks in a cycle without a valid sample are ignored
    stray_detect_at[next_id + 10] = 1'b1;
    expected = '{};
    run_marks("detect mark without a valid sample", 3, 50, '{}, '{}, expected, 1'b0);
    stray_detect_at.delete();
    stray_ltf_at[next_id + 4 + 1023] = 1'b1;
    expected = '{command(CMD_STF, 0), command(CMD_ABORT, 1536)};
    run_marks("LTF mark without a valid sample", 3, 1600, '{0}, '{}, expected, 1'b1);
    stray_ltf_at.delete();
  endtask

  // IGNORE WINDOW
  // After an accepted LTF mark every mark is ignored until all eight chains
  // have raised status_done.
  task automatic ignore_window_test();
    longint      base;
    logic [31:0] status;
    expected_t   expected[$];

    gap = 2;
    base = next_id + 4;
    detect_at[base] = 1'b1;
    ltf_at[base + 1024] = 1'b1;
    detect_at[base + 1100] = 1'b1;
    ltf_at[base + 1152] = 1'b1;
    done_at[base + 1200] = 8'h7f;
    detect_at[base + 1300] = 1'b1;
    ltf_at[base + 1408] = 1'b1;
    done_at[base + 1400] = 8'h80;
    detect_at[base + 1500] = 1'b1;
    wait_samples(base + 1400);
    wait_core(4);
    read_register(STATUS, status);
    check(status[7:0] == 8'hff, "DONE bits after every chain is done");
    wait_samples(base + 1510);
    wait_core(4);
    read_register(STATUS, status);
    check(status[7:0] == 8'h00, "DONE bits cleared by a new packet");
    check(status[24] == 1'b0, "no error from ignored marks");
    expected = '{command(CMD_STF, base), command(CMD_LTF, base + 1024), command(CMD_STF, base + 1500)};
    check_commands("ignore window", expected);
    detect_at.delete();
    ltf_at.delete();
    done_at.delete();

    // let the last packet time out
    wait_samples(base + 1500 + 1540);
    wait_core(8);
    expected = '{command(CMD_ABORT, base + 1500 + 1536)};
    check_commands("timeout after the ignore window", expected);
    read_register(STATUS, status);
    check(status[24] == 1'b1, "error flag after the timeout");
  endtask

  // ESTIMATION DISABLED
  task automatic disable_test();
    longint      base;
    logic [31:0] status;
    expected_t   expected[$];

    write_register(CONTROL, 32'h20);
    expected = '{};
    run_marks("marks with estimation disabled", 2, 1100, '{0}, '{1024}, expected, 1'b0);
    write_register(CONTROL, 32'h21);

    // clearing the enable during a packet leaves it to time out
    gap = 2;
    base = next_id + 4;
    detect_at[base] = 1'b1;
    ltf_at[base + 1024] = 1'b1;
    wait_samples(base + 100);
    write_register(CONTROL, 32'h20);
    wait_samples(base + 1540);
    wait_core(8);
    expected = '{command(CMD_STF, base), command(CMD_ABORT, base + 1536)};
    check_commands("enable cleared during a packet", expected);
    read_register(STATUS, status);
    check(status[24] == 1'b1, "error flag after a disabled packet times out");
    write_register(CONTROL, 32'h21);
    detect_at.delete();
    ltf_at.delete();
  endtask

  // VOTE
  logic [95:0] maps[CHAINS];

  function automatic logic [95:0] expected_mask(input int threshold);
    logic [95:0] voted;
    logic [95:0] mask;
    int          count;

    for (int t = 0; t < 96; t++) begin
      count = 0;
      for (int c = 0; c < CHAINS; c++) begin
        count += int'(maps[c][t]);
      end
      voted[t] = count >= threshold;
    end
    for (int t = 0; t < 96; t++) begin
      mask[t] = voted[t] || voted[95 - t];
    end
    return mask;
  endfunction

  task automatic random_maps();
    int order[CHAINS];
    int count;

    foreach (maps[c]) begin
      maps[c] = '0;
    end
    for (int t = 0; t < 96; t++) begin
      count = $urandom_range(0, 8);
      foreach (order[c]) begin
        order[c] = c;
      end
      order.shuffle();
      for (int k = 0; k < count; k++) begin
        maps[order[k]][t] = 1'b1;
      end
    end
  endtask

  task automatic apply_maps();
    @(negedge core_clk);
    for (int c = 0; c < CHAINS; c++) begin
      peak_value[c] = maps[c];
      peak_any_value[c] = |maps[c];
    end
  endtask

  function automatic logic [95:0] vote_mask();
    return dut.gen_column[3].u_column.gen_east_end.u_vote.mask;
  endfunction

  function automatic bit columns_show(input logic [95:0] mask);
    return dut.column_mask[0] == mask && dut.column_mask[1] == mask && dut.column_mask[2] == mask
           && dut.column_mask[3] == mask;
  endfunction

  task automatic vote_tests();
    logic [95:0] mask;
    logic [31:0] word;
    bit          peaks_ok;

    for (int threshold = 0; threshold <= 8; threshold++) begin
      write_register(CONTROL, 32'((threshold << 4) | 1));
      random_maps();
      apply_maps();
      wait_core(12);
      mask = expected_mask(threshold);
      check(vote_mask() == mask, $sformatf("mask at threshold %0d", threshold));
      check(columns_show(mask) && dut.u_chain5.mask == mask, $sformatf("broadcast mask at threshold %0d", threshold));
      for (int w = 0; w < 3; w++) begin
        expect_register(8'(MASK0 + w), mask[32*w +: 32], $sformatf("MASK%0d at threshold %0d", w, threshold));
      end
      peaks_ok = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        for (int w = 0; w < 3; w++) begin
          read_register(chain_address(c, 4 + w), word);
          peaks_ok = peaks_ok && word == maps[c][32*w +: 32];
        end
      end
      check(peaks_ok, $sformatf("PEAK words at threshold %0d", threshold));
    end

    // mirrors at the ends and the middle of the tone list
    write_register(CONTROL, 32'h11);
    foreach (maps[c]) begin
      maps[c] = '0;
    end
    maps[2][0] = 1'b1;
    maps[6][47] = 1'b1;
    maps[4][5] = 1'b1;
    apply_maps();
    wait_core(12);
    mask = '0;
    mask[0] = 1'b1;
    mask[95] = 1'b1;
    mask[47] = 1'b1;
    mask[48] = 1'b1;
    mask[5] = 1'b1;
    mask[90] = 1'b1;
    check(vote_mask() == mask && columns_show(mask), "mirrored tones");
    write_register(CONTROL, 32'h21);
  endtask

  // VOTE LATENCY
  // The count runs east one column a cycle and the mask comes back west, so a
  // map of column 0 takes longest.
  int vote_register_latency = 0;
  int column_latency[4];

  task automatic vote_latency_test(input int chain, input int expected);
    logic [95:0] mask;
    bit          register_seen;
    bit          column_seen[4];
    bit          ok;

    write_register(CONTROL, 32'h11);
    foreach (maps[c]) begin
      maps[c] = '0;
    end
    apply_maps();
    wait_core(12);
    maps[chain][17] = 1'b1;
    mask = expected_mask(1);
    apply_maps();
    register_seen = 1'b0;
    foreach (column_seen[col]) begin
      column_seen[col] = 1'b0;
      column_latency[col] = 0;
    end
    for (int i = 1; i <= 14; i++) begin
      @(posedge core_clk);
      #1;
      if (!register_seen && vote_mask() == mask) begin
        register_seen = 1'b1;
        vote_register_latency = i;
      end
      for (int col = 0; col < 4; col++) begin
        if (!column_seen[col] && dut.column_mask[col] == mask) begin
          column_seen[col] = 1'b1;
          column_latency[col] = i;
        end
      end
    end
    check(vote_register_latency == expected, $sformatf("mask register %0d edges after the map of chain %0d, took %0d",
                                                       expected, chain, vote_register_latency));
    ok = 1'b1;
    for (int col = 0; col < 4; col++) begin
      ok = ok && column_latency[col] == expected + 3 - col;
    end
    check(ok, $sformatf("mask at the chain ports of columns 0 to 3 after %0d, %0d, %0d and %0d edges for chain %0d",
                        column_latency[0], column_latency[1], column_latency[2], column_latency[3], chain));
    write_register(CONTROL, 32'h21);
  endtask

  // SHADOW READS
  task automatic shadow_tests();
    logic [95:0] first_mask;
    logic [95:0] second_mask;
    logic [95:0] first_peak;
    logic [31:0] word;

    write_register(CONTROL, 32'h11);
    do begin
      random_maps();
      first_mask = expected_mask(1);
      first_peak = maps[3];
      apply_maps();
      wait_core(12);
      random_maps();
      second_mask = expected_mask(1);
    end while (first_mask[95:32] == second_mask[95:32] || first_peak[95:32] == maps[3][95:32]);

    // a read of MASK1 while the shadow holds another value is live
    expect_register(MASK0 + 1, first_mask[63:32], "MASK1 while the shadow holds a peak map");

    // mask read across an update
    expect_register(MASK0, first_mask[31:0], "MASK0 before the update");
    apply_maps();
    wait_core(12);
    expect_register(MASK0 + 1, first_mask[63:32], "MASK1 from the shadow");
    expect_register(MASK0 + 2, first_mask[95:64], "MASK2 from the shadow");
    expect_register(MASK0, second_mask[31:0], "MASK0 after the update");
    expect_register(MASK0 + 2, second_mask[95:64], "MASK2 of the new value");

    // peak map read across an update
    maps[3] = first_peak;
    apply_maps();
    wait_core(12);
    expect_register(chain_address(3, 4), first_peak[31:0], "PEAK(3) word 0");
    random_maps();
    apply_maps();
    wait_core(12);
    expect_register(chain_address(3, 5), first_peak[63:32], "PEAK(3) word 1 from the shadow");
    expect_register(chain_address(3, 6), first_peak[95:64], "PEAK(3) word 2 from the shadow");

    // another value's words are live while the shadow holds PEAK(3)
    expect_register(chain_address(5, 5), maps[5][63:32], "PEAK(5) word 1 live");
    expect_register(MASK0 + 2, expected_mask(1) >> 64, "MASK2 live");
    expect_register(chain_address(3, 5), first_peak[63:32], "PEAK(3) word 1 still shadowed");

    // the other chain of the same column takes over the column's shadow
    expect_register(chain_address(7, 5), maps[7][63:32], "PEAK(7) word 1 live while PEAK(3) is shadowed");
    first_peak = maps[7];
    expect_register(chain_address(7, 4), first_peak[31:0], "PEAK(7) word 0");
    do begin
      random_maps();
    end while (maps[7][95:32] == first_peak[95:32] || maps[3][95:32] == maps[7][95:32]);
    apply_maps();
    wait_core(12);
    expect_register(chain_address(3, 5), maps[3][63:32], "PEAK(3) word 1 live once PEAK(7) is shadowed");
    expect_register(chain_address(7, 6), first_peak[95:64], "PEAK(7) word 2 from the shadow");
    expect_register(chain_address(7, 5), first_peak[63:32], "PEAK(7) word 1 from the shadow");

    // a word 0 read of the mask takes the tag from every column
    expect_register(MASK0, expected_mask(1) & 32'hffffffff, "MASK0 once PEAK(7) is shadowed");
    first_peak = maps[7];
    do begin
      random_maps();
    end while (maps[7][95:32] == first_peak[95:32]);
    apply_maps();
    wait_core(12);
    expect_register(chain_address(7, 5), maps[7][63:32], "PEAK(7) word 1 live after a MASK0 read");
    write_register(CONTROL, 32'h21);
  endtask

  // CLEAR ON READ
  // The inject flags make a flag set in the very cycle of the clearing read.
  // The no-tone strobe of chain 4 passes column 0's status register, so it is
  // raised a cycle before the request is taken, while the synchronizer holds
  // it in its first stage.
  bit inject_no_tone = 1'b0;
  bit inject_abort = 1'b0;
  bit no_tone_with_clear = 1'b0;
  longint injected_edge = 0;

  always @(negedge core_clk) begin
    if (inject_no_tone && dut.u_regfile.u_req_sync.meta && !dut.u_regfile.req_seen) begin
      no_tone_request = 8'h10;
      inject_no_tone = 1'b0;
    end
    if (inject_abort && dut.u_regfile.take) begin
      rx_valid = 8'hff;
      timing_ltf_start = 1'b1;
      injected_edge = core_edge;
      inject_abort = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (dut.u_regfile.status_read_clear && dut.u_regfile.status_no_estimate[4]) begin
      no_tone_with_clear = 1'b1;
    end
  end

  task automatic clear_on_read_tests();
    logic [31:0] status;
    longint      base;
    bit          found;

    read_register(STATUS, status);

    // plain set and clear
    @(negedge core_clk);
    no_tone_request = 8'h42;
    wait_core(4);
    read_register(STATUS, status);
    check(status[23:16] == 8'h42, "no-tone flags set");
    read_register(STATUS, status);
    check(status[23:16] == 8'h00, "no-tone flags cleared by the read");

    // no-tone flag set in the cycle of the clearing read
    @(negedge core_clk);
    no_tone_request = 8'h01;
    wait_core(4);
    inject_no_tone = 1'b1;
    read_register(STATUS, status);
    check(!inject_no_tone && no_tone_with_clear, "no-tone flag injected in the read cycle");
    check(status[23:16] == 8'h01, "read returns the flags before the clear");
    check(dut.u_regfile.no_estimate == 8'h10, "flag set in the read cycle stays set");
    read_register(STATUS, status);
    check(status[23:16] == 8'h10, "flag set in the read cycle is read next time");
    read_register(STATUS, status);
    check(status[23:16] == 8'h00, "and is then cleared");

    // error flag set in the cycle of the clearing read
    gap = 7;
    base = next_id + 4;
    detect_at[base] = 1'b1;
    wait_samples(base + 20);
    inject_abort = 1'b1;
    read_register(STATUS, status);
    check(!inject_abort, "abort injected in the read cycle");
    check(status[24] == 1'b0, "read before the error returns no error");
    check(dut.u_regfile.timing_error == 1'b1, "error set in the read cycle stays set");
    found = 1'b0;
    foreach (commands[i]) begin
      found = found || (commands[i].kind == CMD_ABORT && commands[i].edge_number == injected_edge + 2);
    end
    check(found && commands.size() == 2 * CHAINS, "injected LTF mark aborts the packet");
    commands.delete();
    read_register(STATUS, status);
    check(status[24] == 1'b1, "error read after the clearing read");
    read_register(STATUS, status);
    check(status[24] == 1'b0, "error cleared by its read");
    detect_at.delete();
  endtask

  // PEAK RESULTS
  // peak_update must come in the cycle in which the last column's peak_any
  // reaches the register file. The model of B0's STATUS[25] is set by the
  // strobe and any new peak_any, and cleared by a STATUS read, set winning.
  int          peak_updates = 0;
  longint      peak_update_edge = 0;
  longint      ltf_decision_edge = 0;
  logic [7:0]  peak_at_update = '0;
  logic [7:0]  peak_before_update = '0;
  logic [7:0]  peak_input_before = '0;
  logic        b0_flag = 1'b0;
  logic        b0_read = 1'b0;

  always @(posedge core_clk) begin
    if (dut.packet_ltf_start) begin
      ltf_decision_edge = core_edge;
    end
    if (dut.u_regfile.peak_update) begin
      peak_updates++;
      peak_update_edge = core_edge;
      peak_at_update = dut.u_regfile.peak_any;
      peak_before_update = peak_input_before;
    end
    if (dut.u_regfile.status_read_clear) begin
      b0_read = b0_flag;
    end
    b0_flag <= !dut.core_rst && ((dut.u_regfile.peak_update && |dut.u_regfile.peak_any)
                                 || (b0_flag && !dut.u_regfile.status_read_clear));
    peak_input_before = dut.u_regfile.peak_any;
  end

  task automatic set_peak_any(input logic [7:0] any);
    for (int c = 0; c < CHAINS; c++) begin
      peak_any_value[c] = any[c];
    end
  endtask

  function automatic logic [7:0] chains_peak_any();
    return {dut.u_chain7.peak_any, dut.u_chain6.peak_any, dut.u_chain5.peak_any, dut.u_chain4.peak_any,
            dut.u_chain3.peak_any, dut.u_chain2.peak_any, dut.u_chain1.peak_any, dut.u_chain0.peak_any};
  endfunction

  task automatic peak_update_tests();
    logic [31:0] status;
    expected_t   expected[$];
    int          updates;

    read_register(STATUS, status);
    check(status[15:8] == 8'h00 && !b0_flag, "no peak_any and no B0 flag before the first packet");

    // a packet commits new results and the strobe marks their arrival
    set_peak_any(8'h89);
    updates = peak_updates;
    expected = '{command(CMD_STF, 0), command(CMD_LTF, 1152)};
    run_marks("packet with peaks", 2, 1160, '{0}, '{1152}, expected, 1'b0);
    check(peak_updates - updates == 1, $sformatf("one peak_update for an accepted packet, seen %0d",
                                                 peak_updates - updates));
    check(peak_update_edge - ltf_decision_edge == 7,
          $sformatf("peak_update 7 edges after the LTF decision, took %0d", peak_update_edge - ltf_decision_edge));
    check(peak_at_update == 8'h89 && peak_before_update == 8'h01,
          $sformatf("peak_any of columns 0 to 2 before the strobe and of column 3 with it: %02h then %02h",
                    peak_before_update, peak_at_update));
    check(b0_read, "B0 flag set by the packet, at the first STATUS read after it");
    read_register(STATUS, status);
    check(status[15:8] == 8'h89, $sformatf("STATUS peak_any after the packet, read %02h", status[15:8]));
    check(!b0_read, "B0 flag cleared by its read while peak_any stays high");

    // an aborted packet changes neither the chains' peak_any nor STATUS, and sends no strobe
    set_peak_any(8'h42);
    updates = peak_updates;
    expected = '{command(CMD_STF, 0), command(CMD_ABORT, 1100)};
    run_marks("aborted packet with peaks", 2, 1600, '{0}, '{1100, 1536}, expected, 1'b1);
    check(peak_updates == updates, "no peak_update for an aborted packet");
    check(chains_peak_any() == 8'h89, "aborted packet leaves the chains' peak_any");
    read_register(STATUS, status);
    check(status[15:8] == 8'h89 && !b0_read, "aborted packet leaves STATUS peak_any and the B0 flag");

    // a restart commits only once, with the results of the packet that is accepted
    set_peak_any(8'h00);
    updates = peak_updates;
    expected = '{command(CMD_STF, 0), command(CMD_STF, 200), command(CMD_LTF, 1224)};
    run_marks("restarted packet without peaks", 2, 1230, '{0, 200}, '{1224}, expected, 1'b0);
    check(peak_updates - updates == 1 && peak_at_update == 8'h00, "one peak_update for a restarted packet");
    read_register(STATUS, status);
    check(status[15:8] == 8'h00 && !b0_read, "packet without peaks: peak_any clear and no B0 flag");

    // a core reset clears the field
    set_peak_any(8'h10);
    expected = '{command(CMD_STF, 0), command(CMD_LTF, 1024)};
    run_marks("packet with a peak in chain 4", 2, 1030, '{0}, '{1024}, expected, 1'b0);
    check(b0_read, "B0 flag set by a peak in chain 4");
    read_register(STATUS, status);
    check(status[15:8] == 8'h10, "peak_any of chain 4");
    set_peak_any(8'h00);
    core_reset(6);
    wait_core(20);
    read_register(STATUS, status);
    check(status[15:8] == 8'h00 && !b0_read, "core reset clears STATUS peak_any");
  endtask

  // GAIN RANGE
  task automatic gain_range_tests();
    logic [31:0] status;
    logic [31:0] word;
    bit          ok;

    read_register(STATUS, status);

    // a refused estimate sets the no-estimate flag and TONES bit 8
    for (int c = 0; c < CHAINS; c++) begin
      tones_value[c] = 7'(20 + c);
    end
    @(negedge core_clk);
    done_request = 8'h24;
    gain_range_request = 8'h24;
    wait_core(8);
    read_register(STATUS, status);
    check(status[23:16] == 8'h24, $sformatf("no-estimate flags from the gain range, read %02h", status[23:16]));
    ok = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      read_register(chain_address(c, 3), word);
      ok = ok && word == ((c == 2 || c == 5) ? 32'h100 : 32'h0) + 32'(20 + c);
    end
    check(ok, "TONES bit 8 of chains 2 and 5 only");
    read_register(STATUS, status);
    check(status[23:16] == 8'h00, "no-estimate flags cleared by the read");
    expect_register(chain_address(5, 3), 32'h100 + 32'd25, "TONES bit 8 is not cleared by a read");

    // a done without the strobe clears bit 8 of its own chain only
    @(negedge core_clk);
    done_request = 8'h04;
    wait_core(8);
    expect_register(chain_address(2, 3), 32'd22, "TONES bit 8 cleared by a done without the strobe");
    expect_register(chain_address(5, 3), 32'h100 + 32'd25, "TONES bit 8 of the other chain kept");

    // no tone and gain range together, and a no-tone strobe alone leaves bit 8
    @(negedge core_clk);
    done_request = 8'h88;
    no_tone_request = 8'h88;
    gain_range_request = 8'h08;
    wait_core(8);
    read_register(STATUS, status);
    check(status[23:16] == 8'h88, $sformatf("no-estimate flags from both strobes, read %02h", status[23:16]));
    expect_register(chain_address(3, 3), 32'h100 + 32'd23, "TONES bit 8 with both strobes");
    expect_register(chain_address(7, 3), 32'd27, "TONES bit 8 clear with a no-tone strobe alone");

    // a core reset clears bit 8
    core_reset(6);
    wait_core(20);
    ok = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      read_register(chain_address(c, 3), word);
      ok = ok && word == 32'(20 + c);
    end
    check(ok, "core reset clears TONES bit 8");
    for (int c = 0; c < CHAINS; c++) begin
      tones_value[c] = '0;
    end
    read_register(STATUS, status);
  endtask

  // REGISTER MAP
  task automatic register_map_tests();
    logic [31:0] word;
    logic [7:0]  unmapped[$];
    bit          ok;

    // reset values
    expect_register(ID, 32'h495143a0, "ID");
    expect_register(CONTROL, 32'h21, "CONTROL reset");
    expect_register(DET_THRESHOLD, 32'h0400, "DET_THRESHOLD reset");
    expect_register(STATUS, 32'h0, "STATUS reset");
    for (int w = 0; w < 3; w++) begin
      expect_register(8'(MASK0 + w), 32'h0, "MASK reset");
    end
    ok = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      for (int offset = 0; offset < 7; offset++) begin
        read_register(chain_address(c, offset), word);
        ok = ok && word == 32'h0;
      end
    end
    check(ok, "chain registers reset");

    // unmapped addresses read 0 and ignore writes
    unmapped = '{8'h07, 8'h08, 8'h0f, 8'h17, 8'h1f, 8'h27, 8'h8f, 8'h90, 8'ha1, 8'hff};
    ok = 1'b1;
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hffffffff);
      read_register(unmapped[i], word);
      ok = ok && word == 32'h0;
    end
    check(ok, "unmapped addresses");

    // read-only registers ignore writes
    for (int c = 0; c < CHAINS; c++) begin
      estimate_value[c] = 32'h1000_0000 * (c + 1) + 32'h1234 + c;
      tones_value[c] = 7'(10 + c);
    end
    write_register(ID, 32'h0);
    write_register(STATUS, 32'hffffffff);
    write_register(MASK0, 32'hffffffff);
    write_register(chain_address(2, 0), 32'h0);
    write_register(chain_address(2, 3), 32'h0);
    write_register(chain_address(2, 4), 32'hffffffff);
    expect_register(ID, 32'h495143a0, "ID after a write");
    expect_register(STATUS, 32'h0, "STATUS after a write");
    expect_register(MASK0, 32'h0, "MASK0 after a write");
    ok = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      read_register(chain_address(c, 0), word);
      ok = ok && word == estimate_value[c];
      read_register(chain_address(c, 3), word);
      ok = ok && word == 32'(tones_value[c]);
    end
    check(ok, "ESTIMATE and TONES of every chain");
    expect_register(chain_address(2, 4), 32'h0, "PEAK word after a write");

    // writable fields
    write_register(CONTROL, 32'hffffffff);
    expect_register(CONTROL, 32'hf1, "CONTROL fields");
    write_register(CONTROL, 32'h21);
    write_register(DET_THRESHOLD, 32'h89abcdef);
    expect_register(DET_THRESHOLD, 32'h89abcdef, "DET_THRESHOLD");
    for (int c = 0; c < CHAINS; c++) begin
      write_register(chain_address(c, 1), 32'h0101_0101 * (c + 1));
      write_register(chain_address(c, 2), 32'hffff_fffe | 32'(c % 2));
    end
    ok = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      read_register(chain_address(c, 1), word);
      ok = ok && word == 32'h0101_0101 * (c + 1);
      read_register(chain_address(c, 2), word);
      ok = ok && word == 32'(c % 2);
    end
    check(ok, "OVERRIDE and OVERRIDE_EN of every chain");
    check(dut.u_chain0.threshold == 32'h89abcdef && dut.u_chain7.threshold == 32'h89abcdef,
          "threshold at the chains");
    check(dut.u_chain6.override_value == 32'h0707_0707 && dut.u_chain3.override_enable == 1'b1
          && dut.u_chain4.override_enable == 1'b0, "overrides at the chains");
  endtask

  // WRITES IN EFFECT BEFORE THE ACKNOWLEDGE
  task automatic write_effect_tests();
    bit seen;

    fork
      write_register(chain_address(6, 1), 32'h5a5a_1234);
      begin
        @(posedge csr_ack);
        seen = dut.u_chain6.override_value == 32'h5a5a_1234;
      end
    join
    check(seen, "OVERRIDE in the chain before the acknowledge");
    fork
      write_register(DET_THRESHOLD, 32'h0000_7777);
      begin
        @(posedge csr_ack);
        seen = dut.u_chain1.threshold == 32'h0000_7777 && dut.u_chain7.threshold == 32'h0000_7777;
      end
    join
    check(seen, "DET_THRESHOLD in every chain before the acknowledge");
    foreach (maps[c]) begin
      maps[c] = '0;
    end
    maps[0][9] = 1'b1;
    apply_maps();
    wait_core(12);
    fork
      write_register(CONTROL, 32'h11);
      begin
        @(posedge csr_ack);
        seen = dut.u_chain2.mask[9] && dut.u_chain2.mask[86];
      end
    join
    check(seen, "vote threshold in effect in the chains before the acknowledge");
    write_register(CONTROL, 32'h21);
    write_register(DET_THRESHOLD, 32'h0400);
  endtask

  // REGISTER PORT LATENCY
  int     core_latency = 0;
  int     request_spacing = 0;
  longint take_edge = 0;

  task automatic latency_test();
    logic [31:0] word;

    fork
      read_register(ID, word);
      begin
        @(posedge dut.core_req);
        core_latency = 0;
        do begin
          @(posedge core_clk);
          #1;
          core_latency++;
        end while (!dut.core_ack);
      end
    join
    check(last_latency == 4, $sformatf("acknowledge 4 reg_clk edges after the request, took %0d", last_latency));
    check(core_latency == 13, $sformatf("core acknowledge at core_clk edge 13, took %0d", core_latency));

    // back-to-back requests, each raised as soon as the previous acknowledge falls
    fork
      begin
        read_register(ID, word);
        read_register(CONTROL, word);
      end
      begin
        @(posedge dut.core_req);
        take_edge = reg_edge;
        @(posedge dut.core_req);
        request_spacing = int'(reg_edge - take_edge);
      end
    join
    check(request_spacing == 7, $sformatf("next request taken 7 reg_clk edges after the previous, took %0d",
                                          request_spacing));
  endtask

  // SLOW CORE CLOCK
  // With core_clk three times slower than reg_clk the port must still wait for
  // each acknowledge to fall, and writes must still reach the chains first.
  task automatic slow_core_tests();
    logic [31:0] word;
    logic [31:0] values[CHAINS];
    bit          ok;
    bit          seen;

    @(negedge core_clk);
    core_half = SLOW_CORE_HALF;
    wait_core(4);
    ok = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      values[c] = $urandom();
      write_register(chain_address(c, 1), values[c]);
      read_register(ID, word);
      ok = ok && word == 32'h495143a0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      read_register(chain_address(c, 1), word);
      ok = ok && word == values[c];
      read_register(CONTROL, word);
      ok = ok && word == 32'h21;
    end
    check(ok, "back-to-back requests with a slow core clock");
    fork
      write_register(chain_address(6, 1), 32'h0bad_cafe);
      begin
        @(posedge csr_ack);
        seen = dut.u_chain6.override_value == 32'h0bad_cafe;
      end
    join
    check(seen, "OVERRIDE in the chain before the acknowledge with a slow core clock");
    foreach (maps[c]) begin
      maps[c] = '0;
    end
    maps[4][30] = 1'b1;
    apply_maps();
    wait_core(12);
    fork
      write_register(CONTROL, 32'h11);
      begin
        @(posedge csr_ack);
        seen = dut.u_chain7.mask[30] && dut.u_chain7.mask[65];
      end
    join
    check(seen, "vote threshold in the chains before the acknowledge with a slow core clock");
    write_register(CONTROL, 32'h21);
    @(negedge core_clk);
    core_half = CORE_HALF;
    wait_core(4);
  endtask

  // CORE RESET
  int accesses = 0;

  always @(posedge core_clk) begin
    if (dut.u_regfile.access) begin
      accesses++;
    end
  end

  // First edges after a release at which the access and the core acknowledge are seen high.
  longint pending_access_edge = 0;
  longint pending_ack_edge = 0;

  always @(posedge core_clk) begin
    if (dut.u_regfile.access && pending_access_edge <= core_release_edge) begin
      pending_access_edge = core_edge;
    end
    if (dut.core_ack && pending_ack_edge <= core_release_edge) begin
      pending_ack_edge = core_edge;
    end
  end

  task automatic core_reset_tests();
    logic [31:0] word;
    bit          early;
    int          offsets[$];
    int          read_ok;
    int          write_ok;
    int          acked_before;
    bit          acked;
    int          first;
    longint      ack_edge;

    // a request during the reset waits for it
    write_register(CONTROL, 32'h51);
    core_reset_assert();
    wait_core(2);
    early = 1'b0;
    fork
      read_register(CONTROL, word);
      begin
        repeat (40) begin
          @(negedge core_clk);
          early = early || csr_ack || dut.core_ack;
        end
        core_reset_release();
        repeat (8) begin
          @(negedge core_clk);
          early = early || csr_ack || dut.core_ack;
        end
      end
    join
    check(!early, "no acknowledge while the core is in reset");
    check(word == 32'h21, $sformatf("request during the reset reads the reset value, read %h", word));
    check(pending_access_edge == core_release_edge + 9 && pending_ack_edge == core_release_edge + 19,
          $sformatf("pending request: access seen at edge %0d and core acknowledge at edge %0d after the release",
                    pending_access_edge - core_release_edge, pending_ack_edge - core_release_edge));

    // a write during the reset applies after it
    core_reset_assert();
    fork
      write_register(CONTROL, 32'h31);
      begin
        wait_core(30);
        core_reset_release();
      end
    join
    expect_register(CONTROL, 32'h31, "write during the reset");

    // reset once the port has seen the acknowledge: data from before the reset
    write_register(CONTROL, 32'h51);
    first = accesses;
    fork
      read_register(CONTROL, word);
      begin
        @(posedge dut.u_csr_port.u_ack_sync.meta);
        core_reset_assert();
        wait_core(6);
        core_reset_release();
      end
    join
    wait_core(100);
    check(word == 32'h51, $sformatf("read acknowledged before the reset returns the old data, read %h", word));
    check(accesses - first == 1, "request acknowledged before the reset is not performed again");
    expect_register(CONTROL, 32'h21, "CONTROL after the reset");

    // reset at every point after the core acknowledge: never performed again
    read_ok = 0;
    write_ok = 0;
    for (int delay = 0; delay < 32; delay++) begin
      write_register(CONTROL, 32'h51);
      first = accesses;
      fork
        read_register(CONTROL, word);
        begin
          @(posedge dut.core_ack);
          repeat (delay) @(posedge core_clk);
          core_reset_assert();
          wait_core(4 + delay % 5);
          core_reset_release();
        end
      join
      wait_core(100);
      if (word == 32'h51 && accesses - first == 1) begin
        read_ok++;
      end else begin
        $display("  read crossing a reset %0d cycles after the acknowledge: %h after %0d accesses", delay, word,
                 accesses - first);
      end
      first = accesses;
      fork
        write_register(chain_address(0, 2), 32'h1);
        begin
          @(posedge dut.core_ack);
          repeat (delay) @(posedge core_clk);
          core_reset_assert();
          wait_core(4 + delay % 5);
          core_reset_release();
        end
      join
      wait_core(100);
      read_register(chain_address(0, 2), word);
      if (word == 32'h0 && accesses - first == 2) begin
        write_ok++;
      end else begin
        $display("  write crossing a reset %0d cycles after the acknowledge: %h after %0d accesses", delay, word,
                 accesses - first);
      end
    end
    check(read_ok == 32, "reads acknowledged before a core reset return the old data and are not performed again");
    check(write_ok == 32, "writes acknowledged before a core reset are lost to it and not performed again");

    // a long reset right after the acknowledge, which the port sees only during the reset
    first = accesses;
    fork
      write_register(chain_address(5, 2), 32'h1);
      begin
        @(posedge dut.core_ack);
        core_reset_assert();
        wait_core(200);
        core_reset_release();
      end
    join
    check(accesses - first == 1, "write acknowledged at the start of a long reset completes without a second access");
    while (core_edge < core_release_edge + 100) begin
      @(posedge core_clk);
    end
    expect_register(chain_address(5, 2), 32'h0, "OVERRIDE_EN acknowledged before a long reset stays reset");

    // reset during the access: performed after the reset unless the acknowledge rose first
    read_ok = 0;
    write_ok = 0;
    acked_before = 0;
    for (int delay = 0; delay < 12; delay++) begin
      write_register(CONTROL, 32'h51);
      first = accesses;
      fork
        read_register(CONTROL, word);
        begin
          @(posedge dut.u_regfile.access);
          repeat (delay) @(posedge core_clk);
          core_reset_assert();
          @(posedge dut.core_rst);
          #1;
          acked = dut.core_ack;
          wait_core(5);
          core_reset_release();
        end
      join
      wait_core(100);
      acked_before += int'(acked);
      if (acked ? (word == 32'h51 && accesses - first == 1) : (word == 32'h21 && accesses - first == 2)) begin
        read_ok++;
      end else begin
        $display("  read with a reset %0d cycles after the access, acknowledged %0b: %h after %0d accesses", delay,
                 acked, word, accesses - first);
      end
      first = accesses;
      fork
        write_register(chain_address(0, 1), 32'hc0de_0000 + delay);
        begin
          @(posedge dut.u_regfile.access);
          repeat (delay) @(posedge core_clk);
          core_reset_assert();
          @(posedge dut.core_rst);
          #1;
          acked = dut.core_ack;
          wait_core(5);
          core_reset_release();
        end
      join
      wait_core(100);
      read_register(chain_address(0, 1), word);
      if (acked ? (word == 32'h0 && accesses - first == 2) : (word == 32'hc0de_0000 + delay && accesses - first == 3))
      begin
        write_ok++;
      end else begin
        $display("  write with a reset %0d cycles after the access, acknowledged %0b: %h after %0d accesses", delay,
                 acked, word, accesses - first);
      end
    end
    check(read_ok == 12 && write_ok == 12, "requests cut by a core reset before the acknowledge are performed after it");
    check(acked_before == 3, $sformatf("acknowledge before the reset at the last 3 of 12 points, seen at %0d",
                                       acked_before));
    write_register(chain_address(0, 1), 32'h0);

    // a request in the first reg_clk cycle after the reset ends
    core_reset_assert();
    wait_core(6);
    core_reset_release();
    while (core_edge < core_release_edge + 8) begin
      @(posedge core_clk);
    end
    write_register(chain_address(2, 1), 32'h600d_f00d);
    expect_register(chain_address(2, 1), 32'h600d_f00d, "request in the first cycle after a core reset");
    write_register(chain_address(2, 1), 32'h0);
  endtask

  // RESET RELEASE AT EDGE 8
  // The first edge after a reset at which each unit reset is sampled low: the
  // west units, the four columns and the eight output registers.
  longint   unit_release_edge[13];
  bit [12:0] unit_rst_before = '1;

  always @(posedge core_clk) begin
    logic [12:0] unit_rst;

    unit_rst[0] = dut.core_rst;
    for (int col = 0; col < 4; col++) begin
      unit_rst[1 + col] = dut.column_rst[col];
    end
    unit_rst[5] = dut.gen_output[0].u_output.rst;
    unit_rst[6] = dut.gen_output[1].u_output.rst;
    unit_rst[7] = dut.gen_output[2].u_output.rst;
    unit_rst[8] = dut.gen_output[3].u_output.rst;
    unit_rst[9] = dut.gen_output[4].u_output.rst;
    unit_rst[10] = dut.gen_output[5].u_output.rst;
    unit_rst[11] = dut.gen_output[6].u_output.rst;
    unit_rst[12] = dut.gen_output[7].u_output.rst;
    for (int unit = 0; unit < 13; unit++) begin
      if (!unit_rst[unit] && unit_rst_before[unit]) begin
        unit_release_edge[unit] = core_edge;
      end
    end
    unit_rst_before <= unit_rst;
  end

  task automatic release_tests();
    logic [31:0] word;
    bit          ok;

    // every valid sample from edge 8 is corrected, and the chains release together
    gap = 1;
    wait_core(20);
    core_reset(6);
    wait_core(40);
    ok = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      ok = ok && reset_release_edge[c] == core_release_edge + 6;
    end
    check(ok, "every chain samples its reset high at edge 6");
    ok = 1'b1;
    foreach (unit_release_edge[unit]) begin
      ok = ok && unit_release_edge[unit] == core_release_edge + 8;
    end
    check(ok, "every top unit samples its reset low at edge 8");

    // a detect mark at edge 7 is dropped
    commands.delete();
    core_reset_assert();
    wait_core(5);
    core_reset_release();
    detect_at_edge[core_release_edge + 7] = 1'b1;
    wait_core(20);
    check(commands.size() == 0, "detect mark at edge 7 dropped");
    detect_at_edge.delete();

    // a detect mark at edge 8 is taken
    core_reset_assert();
    wait_core(5);
    core_reset_release();
    detect_at_edge[core_release_edge + 8] = 1'b1;
    wait_core(20);
    ok = commands.size() == CHAINS;
    foreach (commands[i]) begin
      ok = ok && commands[i].kind == CMD_STF && commands[i].edge_number == core_release_edge + 10;
    end
    check(ok, "detect mark at edge 8 taken, at the chains at edge 10");
    commands.delete();
    detect_at_edge.delete();
    core_reset(5);
    wait_core(80);
    read_register(STATUS, word);
    gap = 7;
  endtask

  // REGISTER PORT RESET
  task automatic reg_reset_tests();
    logic [31:0] word;
    bit          ok;
    longint      base;
    expected_t   expected[$];

    // a port reset in the middle of a packet and of a write
    gap = 2;
    base = next_id + 4;
    detect_at[base] = 1'b1;
    ltf_at[base + 1152] = 1'b1;
    write_register(chain_address(1, 1), 32'h1111_1111);
    read_register(ID, word);
    ok = 1'b1;
    for (int delay = 0; delay < 6; delay++) begin
      @(negedge reg_clk);
      csr_req = 1'b1;
      csr_write = 1'b1;
      csr_addr = chain_address(1, 1);
      csr_wdata = 32'h2222_2222;
      repeat (delay + 1) @(negedge reg_clk);
      reg_rst_n = 1'b0;
      csr_req = 1'b0;
      @(negedge reg_clk);
      ok = ok && !csr_ack && csr_rdata == 32'h0;
      repeat (3) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      reg_release_edge = reg_edge;
      repeat (4) @(negedge reg_clk);
      read_register(chain_address(1, 1), word);
      ok = ok && (word == 32'h1111_1111 || word == 32'h2222_2222);
      write_register(chain_address(1, 1), 32'h1111_1111);
      read_register(ID, word);
    end
    check(ok, "port reset during a write: no acknowledge, read data cleared, write whole or dropped");

    // a port reset while the acknowledge is high
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = ID;
    while (!csr_ack) begin
      @(negedge reg_clk);
    end
    ok = csr_rdata == 32'h495143a0;
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    ok = ok && !csr_ack && csr_rdata == 32'h0;
    csr_req = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    check(ok, "port reset lowers csr_ack and csr_rdata");

    // a request held through the reset is taken at the third edge after release
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = CONTROL;
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_release_edge = reg_edge;
    ok = 1'b1;
    repeat (3) begin
      @(negedge reg_clk);
      ok = ok && !dut.core_req;
    end
    @(negedge reg_clk);
    ok = ok && dut.core_req;
    while (!csr_ack) begin
      @(negedge reg_clk);
    end
    ok = ok && csr_rdata == 32'h21;
    csr_req = 1'b0;
    while (csr_ack) begin
      @(negedge reg_clk);
    end
    check(ok, "request high at the third edge after the port reset is taken");

    // the packet went on untouched
    wait_samples(base + 1160);
    wait_core(16);
    expected = '{command(CMD_STF, base), command(CMD_LTF, base + 1152)};
    check_commands("packet across port resets", expected);
    detect_at.delete();
    ltf_at.delete();
    finish_packet();
    read_register(STATUS, word);
    check(word[24] == 1'b0, "no error after port resets");
    gap = 7;
  endtask

  // POWER-UP ORDERS
  // A power-up is stood in for by giving the register port's request register,
  // held request and acknowledge path the values of a pending write, with
  // csr_req low as the interface requires, and the core's side of the crossing
  // values from which it would take that write at once.
  int unrequested_acks = 0;

  always @(posedge csr_ack) begin
    if (!csr_req) begin
      unrequested_acks++;
    end
  end

  task automatic power_up_state(input logic [7:0] addr, input logic [31:0] wdata, input bit acknowledged);
    force dut.u_csr_port.core_req = 1'b1;
    force dut.u_csr_port.held_write = 1'b1;
    force dut.u_csr_port.held_addr = addr;
    force dut.u_csr_port.held_wdata = wdata;
    force dut.u_csr_port.csr_ack = 1'b0;
    force dut.u_csr_port.u_ack_sync.meta = acknowledged;
    force dut.u_csr_port.u_ack_sync.q = acknowledged;
    force dut.u_regfile.core_ack = 1'b0;
    force dut.u_regfile.u_req_sync.meta = 1'b1;
    force dut.u_regfile.u_req_sync.q = 1'b1;
    #1;
    release dut.u_csr_port.core_req;
    release dut.u_csr_port.held_write;
    release dut.u_csr_port.held_addr;
    release dut.u_csr_port.held_wdata;
    release dut.u_csr_port.csr_ack;
    release dut.u_csr_port.u_ack_sync.meta;
    release dut.u_csr_port.u_ack_sync.q;
    release dut.u_regfile.core_ack;
    release dut.u_regfile.u_req_sync.meta;
    release dut.u_regfile.u_req_sync.q;
  endtask

  // ID first, then every RW register at its reset value.
  task automatic expect_reset_values(input string order, input logic [7:0] addr);
    logic [31:0] word;
    bit          ok;

    read_register(ID, word);
    ok = word == 32'h495143a0;
    read_register(CONTROL, word);
    ok = ok && word == 32'h21;
    read_register(DET_THRESHOLD, word);
    ok = ok && word == 32'h400;
    for (int c = 0; c < CHAINS; c++) begin
      read_register(chain_address(c, 1), word);
      ok = ok && word == 32'h0;
      read_register(chain_address(c, 2), word);
      ok = ok && word == 32'h0;
    end
    check(ok, $sformatf("%s, power-up write to %h pending: ID and every RW register at reset", order, addr));
  endtask

  // The port reset ends after six reg_clk cycles. Four edges later every
  // register must read its reset value, and the stream starts again.
  task automatic port_reset_end(input string name, input logic [7:0] addr);
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_release_edge = reg_edge;
    repeat (4) @(negedge reg_clk);
    expect_reset_values(name, addr);
    stream_on = 1'b1;
  endtask

  task automatic end_bench();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top units bench failed");
    end
    $finish;
  endtask

  // The core reset is released 11 cycles after power-up, and the port reset
  // comes 21 core cycles later, for 6 reg_clk cycles.
  task automatic power_up_core_first(input logic [7:0] addr, input logic [31:0] wdata, input bit acknowledged);
    stream_on = 1'b0;
    core_reset_assert();
    power_up_state(addr, wdata, acknowledged);
    repeat (11) @(negedge core_clk);
    core_reset_release();
    repeat (21) @(negedge core_clk);
    reg_rst_n = 1'b0;
    port_reset_end("core reset released before the port reset", addr);
  endtask

  // Both resets fall together just after a reg_clk edge, so that the port's
  // first edge in reset comes almost 10 ns later, and the core reset lasts
  // its least four cycles.
  task automatic power_up_together(input logic [7:0] addr, input logic [31:0] wdata);
    stream_on = 1'b0;
    @(posedge reg_clk);
    #50;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_from.push_back(core_edge);
    reset_to.push_back(NEVER);
    power_up_state(addr, wdata, 1'b0);
    repeat (4) @(negedge core_clk);
    core_reset_release();
    port_reset_end("both resets together, core reset of four cycles", addr);
  endtask

  task automatic power_up_tests();
    logic [7:0]  targets[4];
    logic [31:0] words[4];
    int          acks_before;

    targets[0] = CONTROL;
    targets[1] = DET_THRESHOLD;
    targets[2] = chain_address(3, 1);
    targets[3] = chain_address(5, 2);
    words[0] = 32'h70;
    words[1] = 32'h1234_5678;
    words[2] = 32'h8765_4321;
    words[3] = 32'h1;
    acks_before = unrequested_acks;
    foreach (targets[i]) begin
      power_up_core_first(targets[i], words[i], 1'b0);
      power_up_together(targets[i], words[i]);
    end

    // an acknowledge already through the port's synchronizer at power-up
    power_up_core_first(CONTROL, 32'h70, 1'b1);
    check(unrequested_acks == acks_before,
          $sformatf("csr_ack rises only for a request after power-up, %0d rose without one",
                    unrequested_acks - acks_before));
    wait_core(20);
  endtask

  // SCAN JOINING
  task automatic scan_test();
    logic [18:0] history[2];
    bit          ok;

    stream_on = 1'b0;
    wait_core(10);
    @(negedge core_clk);
    scan_en = 1'b1;
    ok = 1'b1;
    for (int i = 0; i < 40; i++) begin
      @(negedge core_clk);
      if (i >= 3) begin
        ok = ok && scan_out[15:0] == history[0][15:0] && scan_out[18:16] == 3'b000;
      end
      history[1] = history[0];
      history[0] = scan_in;
      scan_in = 19'($urandom());
    end
    scan_en = 1'b0;
    check(ok, "scan chains run through both partitions of a column");
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] word;

    void'($urandom(7));
    for (int c = 0; c < CHAINS; c++) begin
      peak_value[c] = '0;
      peak_any_value[c] = 1'b0;
      estimate_value[c] = '0;
      tones_value[c] = '0;
      done_value[c] = 1'b0;
      no_tone_value[c] = 1'b0;
      gain_range_value[c] = 1'b0;
      reset_release_edge[c] = -1;
    end
    reset_from.push_back(0);
    reset_to.push_back(NEVER);

    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    core_reset_release();
    stream_on = 1'b1;
    wait_core(80);

    // The power-up orders alone, for a revision that has no other change.
    if ($test$plusargs("power_up_only")) begin
      power_up_tests();
      end_bench();
    end

    register_map_tests();
    latency_test();
    write_effect_tests();
    slow_core_tests();
    vote_tests();
    vote_latency_test(3, 2);
    vote_latency_test(4, 5);
    shadow_tests();
    foreach (maps[c]) begin
      maps[c] = '0;
    end
    apply_maps();
    mark_tests();
    ignore_window_test();
    disable_test();
    clear_on_read_tests();
    peak_update_tests();
    gain_range_tests();
    core_reset_tests();
    reg_reset_tests();
    release_tests();
    power_up_tests();

    check(unrequested_acks == 0, $sformatf("csr_ack rose %0d times without a request", unrequested_acks));
    check(stream_errors == 0, $sformatf("sample path over %0d samples, %0d errors", delivered, stream_errors));
    check(delivered > 20000, "enough samples through the path");
    scan_test();

    $display("register port: acknowledge %0d reg_clk edges after the request is sampled, %s",
             last_latency, $sformatf("core acknowledge at core edge %0d, next request after %0d edges", core_latency,
                                     request_spacing));
    $display("vote: mask register %0d edges and chain ports of columns 0 to 3 %0d, %0d, %0d and %0d edges %s",
             vote_register_latency, column_latency[0], column_latency[1], column_latency[2], column_latency[3],
             "after a map of column 0");
    end_bench();
  end

  initial begin
    #60ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "top units bench timed out");
  end

endmodule
