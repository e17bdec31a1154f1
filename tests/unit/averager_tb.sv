// Unit testbench of the short-training averager against the reference model.
module averager_tb;

  localparam int MAX_CASES = 16;
  localparam int LOAD_LATENCY = 4;   // cycles from a sample to its load

  `include "unit_harness.svh"

  // CLOCK GATE
  logic gate_open = 1'b1;
  logic gated_clk;

  assign gated_clk = clk & gate_open;

  // DUT
  logic        rst = 1'b1;
  logic        clear = 1'b0;
  logic [31:0] sample = '0;
  logic        sample_valid = 1'b0;
  logic        stf_start = 1'b0;
  logic        ltf_start = 1'b0;
  logic        a_ce;
  logic        a_we;
  logic [6:0]  a_addr;
  logic [63:0] a_wdata;
  logic [63:0] a_rdata;
  logic        load_valid;
  logic [8:0]  load_index;
  logic [63:0] load_data;
  logic        load_replicate;
  logic        load_accumulate;
  logic        stf_done;
  logic        ltf_done;
  logic        busy;

  iqc_averager dut (
    .clk             (gated_clk),
    .rst             (rst),
    .clear           (clear),
    .sample          (sample),
    .sample_valid    (sample_valid),
    .stf_start       (stf_start),
    .ltf_start       (ltf_start),
    .a_ce            (a_ce),
    .a_we            (a_we),
    .a_addr          (a_addr),
    .a_wdata         (a_wdata),
    .a_rdata         (a_rdata),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .load_data       (load_data),
    .load_replicate  (load_replicate),
    .load_accumulate (load_accumulate),
    .stf_done        (stf_done),
    .ltf_done        (ltf_done),
    .busy            (busy)
  );

  // The gate opens in the low phase, as an integrated clock gate does.
  always @(negedge clk) begin
    gate_open <= busy | rst;
  end

  // MEMORY A
  // Read data is garbage in every cycle that does not follow a read.
  logic [63:0] memory_a [128];
  logic        read_done = 1'b0;
  logic [63:0] read_word;

  always @(posedge clk) begin
    read_done <= a_ce & ~a_we;
    if (a_ce & a_we) begin
      memory_a[a_addr] <= a_wdata;
    end
    if (a_ce & ~a_we) begin
      read_word <= memory_a[a_addr];
    end else begin
      read_word <= {$urandom, $urandom};
    end
  end

  assign a_rdata = read_word;

  // VECTORS
  int          case_count;
  int          case_kind [MAX_CASES];
  int          case_length [MAX_CASES];
  logic [31:0] case_samples [MAX_CASES][1024];
  logic [63:0] case_words [MAX_CASES][512];
  logic [63:0] case_memory [MAX_CASES][128];

  task automatic read_vectors(input string path);
    int handle;
    int items;
    handle = open_vectors(path);
    items = $fscanf(handle, "%d", case_count);
    for (int c = 0; c < case_count; c++) begin
      items = $fscanf(handle, "%d %d", case_kind[c], case_length[c]);
      for (int n = 0; n < case_length[c]; n++) begin
        items = $fscanf(handle, "%h", case_samples[c][n]);
      end
      for (int n = 0; n < 512; n++) begin
        items = $fscanf(handle, "%h", case_words[c][n]);
      end
      if (case_kind[c] == 0) begin
        for (int n = 0; n < 128; n++) begin
          items = $fscanf(handle, "%h", case_memory[c][n]);
        end
      end
    end
    close_vectors(handle, items, path);
  endtask

  // RUN STATE
  // The driver sets these when it marks a sample, the checker follows them.
  bit          run_active = 1'b0;
  int          run_case;
  int          run_loads;
  int          last_load_cycle;
  int          sample_cycle [1024];
  bit          expect_idle = 1'b0;
  logic [63:0] bank [512];
  int          runs_done = 0;

  function automatic logic [63:0] extend(input logic [31:0] word);
    return {{16{word[31]}}, word[31:16], {16{word[15]}}, word[15:0]};
  endfunction

  function automatic logic [63:0] add_words(input logic [63:0] x, input logic [63:0] y);
    return {x[63:32] + y[63:32], x[31:0] + y[31:0]};
  endfunction

  // CHECKER
  int previous_load_cycle = -100;

  always @(negedge clk) begin
    if (!rst) begin
      if (expect_idle) begin
        check(!busy && !a_ce && !load_valid && !stf_done && !ltf_done, "activity while idle");
      end

      if (load_valid) begin
        int n;
        logic [63:0] expected;
        logic [8:0]  index;
        check(run_active, "load outside a run");
        if (run_active) begin
          if (case_kind[run_case] == 0) begin
            n = 512 + run_loads;
            index = 9'(run_loads);
            expected = case_words[run_case][run_loads];
            check(load_replicate && !load_accumulate, "STF load flags");
          end else begin
            n = run_loads;
            index = 9'(run_loads % 512);
            expected = extend(case_samples[run_case][n]);
            check(!load_replicate && (load_accumulate == (n >= 512)), "LTF load flags");
          end
          check(load_index == index, $sformatf("load index %0d, expected %0d", load_index, index));
          check(load_data == expected, $sformatf("load data %h, expected %h for n = %0d",
                                                 load_data, expected, n));
          check(cycle == sample_cycle[n] + LOAD_LATENCY, "load latency");

          // the FFT banks as the load port fills them
          for (int copy = 0; copy < (load_replicate ? 4 : 1); copy++) begin
            if (load_accumulate) begin
              bank[load_index + 128 * copy] = add_words(bank[load_index + 128 * copy], load_data);
            end else begin
              bank[load_index + 128 * copy] = load_data;
            end
          end
          run_loads++;
          last_load_cycle = cycle;
        end
        check(cycle - previous_load_cycle >= 7, "loads less than 7 cycles apart");
        previous_load_cycle = cycle;
      end

      if (stf_done || ltf_done) begin
        check(run_active, "done outside a run");
        if (run_active) begin
          check(stf_done == (case_kind[run_case] == 0) && ltf_done == (case_kind[run_case] == 1),
                "done of the wrong field");
          check(run_loads == (case_kind[run_case] == 0 ? 128 : 1024), "load count at done");
          check(cycle == last_load_cycle + 1, "done one cycle after the last load");
          check(busy, "busy low at done");
          for (int n = 0; n < 512; n++) begin
            check(bank[n] == case_words[run_case][n],
                  $sformatf("FFT input %0d is %h, expected %h", n, bank[n],
                            case_words[run_case][n]));
          end
          if (case_kind[run_case] == 0) begin
            for (int n = 0; n < 128; n++) begin
              check(memory_a[n] == case_memory[run_case][n], $sformatf("memory A word %0d", n));
            end
          end
          run_active = 1'b0;
          expect_idle = 1'b1;
          runs_done++;
        end
      end else if (run_active) begin
        check(busy, "busy low during a run");
      end
    end
  end

  // DRIVER
  int spacing_min = 7;
  int spacing_max = 7;

  task automatic drive(input logic valid, input logic [31:0] value, input logic stf,
                       input logic ltf, input logic clear_now);
    @(posedge clk);
    #1;
    sample_valid = valid;
    sample = value;
    stf_start = stf;
    ltf_start = ltf;
    clear = clear_now;
  endtask

  task automatic gap();
    int length;
    length = spacing_min + int'($urandom_range(spacing_max - spacing_min));
    for (int k = 1; k < length; k++) begin
      drive(1'b0, $urandom, 1'b0, 1'b0, 1'b0);
    end
  endtask

  task automatic idle_samples(input int count);
    for (int k = 0; k < count; k++) begin
      drive(1'b1, $urandom, 1'b0, 1'b0, 1'b0);
      gap();
    end
  endtask

  // Samples 0 to limit - 1 of a case, the first one marked. Without the
  // trailing gap the task returns in the cycle of the last sample.
  task automatic feed(input int c, input int limit, input bit trailing = 1'b1);
    for (int n = 0; n < limit; n++) begin
      @(posedge clk);
      #1;
      if (n == 0) begin
        run_active = 1'b1;
        run_case = c;
        run_loads = 0;
        expect_idle = 1'b0;
        for (int w = 0; w < 512; w++) begin
          bank[w] = {$urandom, $urandom};
        end
      end
      sample_cycle[n] = cycle;
      sample_valid = 1'b1;
      sample = case_samples[c][n];
      stf_start = (n == 0) && (case_kind[c] == 0);
      ltf_start = (n == 0) && (case_kind[c] == 1);
      clear = 1'b0;
      if (trailing || n < limit - 1) begin
        gap();
      end
    end
  endtask

  // Clear in the given cycle after the last sample, then keep the spacing.
  task automatic clear_after(input int offset);
    for (int k = 1; k < offset; k++) begin
      drive(1'b0, $urandom, 1'b0, 1'b0, 1'b0);
    end
    drive(1'b0, $urandom, 1'b0, 1'b0, 1'b1);
    drive(1'b0, $urandom, 1'b0, 1'b0, 1'b0);
    run_active = 1'b0;
    expect_idle = 1'b1;
    for (int k = offset + 2; k < 7; k++) begin
      drive(1'b0, $urandom, 1'b0, 1'b0, 1'b0);
    end
  endtask

  task automatic wait_done();
    for (int k = 0; k < 20 && run_active; k++) begin
      drive(1'b0, $urandom, 1'b0, 1'b0, 1'b0);
    end
    check(!run_active, "run did not finish");
  endtask

  // SCENARIO
  initial begin
    int expected_runs;
    read_vectors(vector_path("averager"));

    repeat (4) drive(1'b0, '0, 1'b0, 1'b0, 1'b0);
    rst = 1'b0;
    expect_idle = 1'b1;
    idle_samples(3);

    // every case in turn, each mark on the sample after the last one
    for (int c = 0; c < case_count; c++) begin
      if (c == 3) begin
        spacing_max = 11;
      end
      if (c == 4) begin
        spacing_max = 7;
      end
      feed(c, case_length[c]);
    end
    wait_done();
    expected_runs = case_count;

    // a new STF mark in period 4 of a run, then an LTF mark in the middle of one
    idle_samples(2);
    feed(5, 600);
    feed(6, 700);
    feed(0, 640);
    wait_done();
    expected_runs++;

    // clear with a write, a read or a load in flight, and with a load in its
    // last cycle
    feed(5, 300, 1'b0);
    clear_after(3);
    feed(7, 560, 1'b0);
    clear_after(1);
    idle_samples(2);
    feed(8, 700, 1'b0);
    clear_after(3);
    feed(8, 1024);
    wait_done();
    feed(2, 530, 1'b0);
    clear_after(4);
    feed(7, 640);
    wait_done();
    expected_runs += 2;

    // a clear while idle changes nothing
    idle_samples(2);
    clear_after(2);
    idle_samples(2);
    feed(1, 1024);
    wait_done();
    expected_runs++;
    idle_samples(2);

    check(runs_done == expected_runs, $sformatf("%0d runs done, expected %0d", runs_done,
                                                expected_runs));
    finish_bench("averager");
  end

endmodule
