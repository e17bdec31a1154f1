// FFT read port, checker and runs shared by the units that work on the spectrum.

// The including bench defines apply_case, memory_enabled and check_result, and
// the limits BASE_CYCLES, CYCLE_LIMIT and DONE_WAIT.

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
  // A done in the cycle of a new start belongs to the run before it.
  always @(negedge clk) begin
    if (!rst) begin
      if (expect_idle) begin
        check(!busy && !rd_valid && !memory_enabled() && !done, "activity while idle");
      end

      if (done) begin
        int c;
        int cycles;
        c = (run_start == cycle) ? previous_case : run_case;
        cycles = cycle - ((run_start == cycle) ? previous_start : run_start);
        check(run_active || run_start == cycle, "done outside a run");
        check_result(c);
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
    apply_case(c);
    start = 1'b1;
  endtask

  task automatic wait_done();
    for (int k = 0; k < DONE_WAIT && !done; k++) begin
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
  // Every case at each read latency, then clears early, at the first bin and
  // late in a run, given by late_clear.
  task automatic run_cases(input string unit, input int late_clear);
    int expected_runs;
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
      clear_run(2, late_clear);
      run(case_count - 1, 0);
      run(3, 2);
      expected_runs += 2;
      step();
    end
    repeat (10) step();

    check(runs_done == expected_runs, $sformatf("%0d runs done, expected %0d", runs_done,
                                                expected_runs));
    $display("%s: worst %0d cycles from start to done", unit, worst_cycles);
    finish_bench(unit);
  endtask
