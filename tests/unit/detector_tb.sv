// Unit testbench of the jammer detector against the reference model.
module detector_tb;

  localparam int MAX_CASES = 24;
  localparam int BASE_CYCLES = 101;     // start to done, less the read latency
  localparam int CYCLE_LIMIT = 120;

  // CLOCK AND GATE
  logic clk = 1'b0;
  logic gate_open = 1'b1;
  logic gated_clk;

  always #5 clk = ~clk;

  assign gated_clk = clk & gate_open;

  // DUT
  logic        rst = 1'b1;
  logic        clear = 1'b0;
  logic        start = 1'b0;
  logic [31:0] threshold = '0;
  logic        rd_valid;
  logic [8:0]  rd_bin;
  logic [63:0] rd_data;
  logic        rd_data_valid;
  logic        s_ce;
  logic        s_we;
  logic [6:0]  s_addr;
  logic [63:0] s_wdata;
  logic [95:0] pending_map;
  logic        done;
  logic        busy;

  iqc_detector dut (
    .clk           (gated_clk),
    .rst           (rst),
    .clear         (clear),
    .start         (start),
    .threshold     (threshold),
    .rd_valid      (rd_valid),
    .rd_bin        (rd_bin),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .s_ce          (s_ce),
    .s_we          (s_we),
    .s_addr        (s_addr),
    .s_wdata       (s_wdata),
    .pending_map   (pending_map),
    .done          (done),
    .busy          (busy)
  );

  always @(negedge clk) begin
    gate_open <= busy | rst;
  end

  // VECTORS
  int          case_count;
  logic [31:0] case_threshold [MAX_CASES];
  logic [63:0] case_bins [MAX_CASES][512];
  logic [63:0] case_words [MAX_CASES][96];
  logic [95:0] case_map [MAX_CASES];

  task automatic read_vectors(input string path);
    int handle;
    int items;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    items = $fscanf(handle, "%d", case_count);
    for (int c = 0; c < case_count; c++) begin
      items = $fscanf(handle, "%h", case_threshold[c]);
      for (int n = 0; n < 512; n++) begin
        items = $fscanf(handle, "%h", case_bins[c][n]);
      end
      for (int n = 0; n < 96; n++) begin
        items = $fscanf(handle, "%h", case_words[c][n]);
      end
      items = $fscanf(handle, "%h", case_map[c]);
    end
    $fclose(handle);
    if (items < 1) begin
      $fatal(1, "%s ends early", path);
    end
  endtask

  // RESULTS
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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

  // FFT READ PORT
  // Each read returns the bin's word after read_latency cycles, garbage
  // otherwise.
  int         read_latency = 4;
  int         read_latency_choice [3] = '{1, 4, 7};
  int         spectrum;
  logic       pipe_valid [16] = '{default: 1'b0};
  logic [8:0] pipe_bin [16];

  always @(posedge clk) begin
    pipe_valid[0] <= rd_valid;
    pipe_bin[0] <= rd_bin;
    for (int n = 1; n < 16; n++) begin
      pipe_valid[n] <= pipe_valid[n-1];
      pipe_bin[n] <= pipe_bin[n-1];
    end
  end

  always_comb begin
    rd_data_valid = pipe_valid[read_latency - 1];
    if (rd_data_valid) begin
      rd_data = case_bins[spectrum][pipe_bin[read_latency - 1]];
    end else begin
      rd_data = 64'hdead_beef_dead_beef;
    end
  end

  // MEMORY S
  // A start clears the write counts, after the checker has read them.
  logic [63:0] memory_s [96];
  int          writes [96];

  always @(posedge clk) begin
    if (start) begin
      for (int t = 0; t < 96; t++) begin
        writes[t] <= 0;
      end
    end
    if (s_ce) begin
      check(s_we, "read of S");
      check(s_addr < 96, "S address out of range");
      memory_s[s_addr] <= s_wdata;
      writes[s_addr] <= writes[s_addr] + 1;
    end
  end

  // RUN STATE
  bit run_active = 1'b0;
  int run_case;
  int run_start;
  int previous_case;
  int previous_start;
  bit expect_idle = 1'b0;
  int runs_done = 0;
  int worst_cycles = 0;

  // CHECKER
  always @(negedge clk) begin
    if (!rst) begin
      if (expect_idle) begin
        check(!busy && !rd_valid && !s_ce && !done, "activity while idle");
      end

      if (done) begin
        int c;
        int cycles;
        c = (run_start == cycle) ? previous_case : run_case;
        cycles = cycle - ((run_start == cycle) ? previous_start : run_start);
        check(run_active || run_start == cycle, "done outside a run");
        check(pending_map == case_map[c], $sformatf("peak map %h, expected %h (case %0d)",
                                                    pending_map, case_map[c], c));
        for (int t = 0; t < 96; t++) begin
          check(memory_s[t] == case_words[c][t], $sformatf("S word %0d is %h, expected %h", t,
                                                           memory_s[t], case_words[c][t]));
          check(writes[t] == 1, $sformatf("S word %0d written %0d times", t, writes[t]));
        end
        check(cycles <= CYCLE_LIMIT && cycles == BASE_CYCLES + read_latency,
              $sformatf("%0d cycles from start to done", cycles));
        if (cycles > worst_cycles) begin
          worst_cycles = cycles;
        end
        runs_done++;
        if (run_start != cycle) begin
          run_active = 1'b0;
          expect_idle = 1'b1;
        end
      end else if (run_active) begin
        check(busy, "busy low during a run");
      end
    end
  end

  // DRIVER
  task automatic step();
    @(posedge clk);
    #1;
    start = 1'b0;
    clear = 1'b0;
  endtask

  task automatic begin_run(input int c);
    previous_case = run_case;
    previous_start = run_start;
    run_case = c;
    run_start = cycle;
    run_active = 1'b1;
    expect_idle = 1'b0;
    spectrum = c;
    threshold = case_threshold[c];
    start = 1'b1;
  endtask

  task automatic wait_done();
    for (int k = 0; k < 200 && !done; k++) begin
      step();
    end
    check(done, "no done");
  endtask

  // One run, started after a gap, in the cycle after the last done or in the
  // done cycle itself.
  task automatic run(input int c, input int mode);
    if (mode == 0) begin
      repeat (5) step();
    end else if (mode == 1) begin
      step();
    end
    begin_run(c);
    step();
    wait_done();
  endtask

  task automatic clear_run(input int c, input int after);
    repeat (3) step();
    begin_run(c);
    repeat (after) step();
    clear = 1'b1;
    step();
    run_active = 1'b0;
    expect_idle = 1'b1;
    repeat (20) step();
  endtask

  // SCENARIO
  initial begin
    string path;
    int expected_runs;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "detector.txt";
    end
    read_vectors(path);
    run_case = 0;
    run_start = -1;

    repeat (4) step();
    rst = 1'b0;
    expect_idle = 1'b1;
    repeat (3) step();
    expected_runs = 0;

    foreach (read_latency_choice[k]) begin
      read_latency = read_latency_choice[k];
      for (int c = 0; c < case_count; c++) begin
        run(c, c % 3);
        expected_runs++;
      end
      step();
      expect_idle = 1'b1;

      clear_run(0, 40);
      clear_run(1, 2 + read_latency);
      clear_run(2, 100);
      run(case_count - 1, 0);
      run(3, 2);
      expected_runs += 2;
      step();
    end
    repeat (10) step();

    check(runs_done == expected_runs, $sformatf("%0d runs done, expected %0d", runs_done,
                                                expected_runs));
    $display("detector: worst %0d cycles from start to done", worst_cycles);
    $display("detector: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "detector bench failed");
    end
    $finish;
  end

endmodule
