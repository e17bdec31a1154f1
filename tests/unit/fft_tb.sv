// Unit bench of the training FFT against the reference model.
module fft_tb;

  localparam int CASES = 8;
  localparam int MAX_LOADS = 8192;
  localparam int RD_LATENCY = 4;
  localparam int TRACE_CYCLES = 2372;
  localparam int FIRST_READ = 4;
  localparam int DONE_LIMIT = 2420;

  `include "unit_harness.svh"

  logic         rst;
  logic         clear;
  logic         load_valid;
  logic [8:0]   load_index;
  logic [63:0]  load_data;
  logic         load_replicate;
  logic         load_accumulate;
  logic         start;
  logic         done;
  logic         rd_valid;
  logic [8:0]   rd_bin;
  logic [63:0]  rd_data;
  logic         rd_data_valid;
  logic         busy;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [27:0]  bank_addr;
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata;

  iqc_fft u_dut (
    .clk             (clk),
    .rst             (rst),
    .clear           (clear),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .load_data       (load_data),
    .load_replicate  (load_replicate),
    .load_accumulate (load_accumulate),
    .start           (start),
    .done            (done),
    .rd_valid        (rd_valid),
    .rd_bin          (rd_bin),
    .rd_data         (rd_data),
    .rd_data_valid   (rd_data_valid),
    .busy            (busy),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata)
  );

  // BANKS
  // Read data are valid only in the cycle after a read, and are scrambled
  // in every other cycle.
  logic [63:0] memory [4][128];

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_ce[bank] && bank_we[bank]) begin
        memory[bank][bank_addr[7*bank +: 7]] <= bank_wdata[64*bank +: 64];
        bank_rdata[64*bank +: 64] <= {$urandom, $urandom};
      end else if (bank_ce[bank]) begin
        bank_rdata[64*bank +: 64] <= memory[bank][bank_addr[7*bank +: 7]];
      end else begin
        bank_rdata[64*bank +: 64] <= {$urandom, $urandom};
      end
    end
  end

  // VECTORS
  logic [79:0] loads [MAX_LOADS];
  logic [15:0] counts [CASES];
  logic [63:0] expected_bins [CASES * 512];
  logic [35:0] trace [TRACE_CYCLES];
  string       names [CASES];

  // MONITOR
  int          start_cycle;
  int          done_cycle;
  int          load_cycle;
  int          done_count = 0;
  logic [35:0] seen [4096];
  int          read_issued [$];
  logic [63:0] results [512];
  int          result_count;
  bit          latency_ok;
  bit          idle_ok;

  always @(posedge clk) begin
    if (start) begin
      start_cycle <= cycle;
    end
    if (done) begin
      done_cycle <= cycle;
      done_count <= done_count + 1;
    end
    if (load_valid) begin
      load_cycle <= cycle;
    end
    if (cycle - start_cycle < 4096) begin
      for (int bank = 0; bank < 4; bank++) begin
        seen[cycle - start_cycle][9*bank +: 9] <= bank_ce[bank] ? {1'b1, bank_we[bank], bank_addr[7*bank +: 7]} : 9'd0;
      end
    end
    if (rd_valid) begin
      read_issued.push_back(cycle);
    end
    if (rd_data_valid) begin
      if (read_issued.size() == 0 || cycle - read_issued[0] != RD_LATENCY) begin
        latency_ok <= 1'b0;
      end
      if (read_issued.size() != 0) begin
        void'(read_issued.pop_front());
      end
      results[result_count] <= rd_data;
      result_count <= result_count + 1;
    end
    if (!busy && !rst && (bank_ce != 4'd0)) begin
      idle_ok <= 1'b0;
    end
  end

  // STEPS
  // Inputs change on the falling edge.
  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic load_case(input int first, input int count, input int spacing);
    for (int number = 0; number < count; number++) begin
      if (number > 0) begin
        step(spacing - 1);
      end
      load_valid = 1'b1;
      load_index = loads[first + number][72:64];
      load_data = loads[first + number][63:0];
      load_replicate = loads[first + number][77];
      load_accumulate = loads[first + number][76];
      step(1);
      load_valid = 1'b0;
      load_replicate = 1'b0;
      load_accumulate = 1'b0;
    end
  endtask

  task automatic transform(input string name, input int wait_before_start);
    int elapsed;
    int shift;
    int trace_errors;

    step(wait_before_start);
    start = 1'b1;
    step(1);
    start = 1'b0;
    wait (done);
    step(2);
    elapsed = done_cycle - start_cycle;
    $display("%s: start to done %0d cycles, last load to done %0d", name, elapsed, done_cycle - load_cycle);
    check(done_cycle - load_cycle <= DONE_LIMIT, {name, ": transform too long"});
    if (wait_before_start >= 6) begin
      check(elapsed == TRACE_CYCLES - 1, {name, ": transform length differs from the schedule"});
    end

    // schedule as enumerated by the model
    shift = elapsed - (TRACE_CYCLES - 1);
    trace_errors = 0;
    for (int index = FIRST_READ; index < TRACE_CYCLES; index++) begin
      if (seen[index + shift] != trace[index]) begin
        if (trace_errors < 5) begin
          $display("  cycle %0d: banks %09h, schedule %09h", index, seen[index + shift], trace[index]);
        end
        trace_errors++;
      end
    end
    check(trace_errors == 0, {name, ": bank accesses differ from the schedule"});
  endtask

  task automatic read_bins(input string name, input int bin_base);
    int errors;

    result_count = 0;
    latency_ok = 1'b1;
    for (int bin = 0; bin < 512; bin++) begin
      rd_valid = 1'b1;
      rd_bin = 9'(bin);
      step(1);
    end
    rd_valid = 1'b0;
    step(RD_LATENCY + 2);
    check(result_count == 512, {name, ": read count"});
    check(latency_ok, {name, ": read latency"});
    errors = 0;
    for (int bin = 0; bin < 512; bin++) begin
      if (results[bin] !== expected_bins[bin_base + bin]) begin
        if (errors < 5) begin
          $display("  bin %0d: %016h, model %016h", bin, results[bin], expected_bins[bin_base + bin]);
        end
        errors++;
      end
      check(results[bin] === expected_bins[bin_base + bin], $sformatf("%s: bin %0d", name, bin));
    end
    if (errors > 0) begin
      $display("%s: %0d bins differ", name, errors);
    end
  endtask

  // SEQUENCE
  initial begin
    string directory;
    int    file;
    int    first;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/loads.hex"}, loads);
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/bins.hex"}, expected_bins);
    $readmemh({directory, "/trace.hex"}, trace);
    file = $fopen({directory, "/names.txt"}, "r");
    for (int number = 0; number < CASES; number++) begin
      void'($fgets(names[number], file));
      names[number] = names[number].substr(0, names[number].len() - 2);
    end
    $fclose(file);

    rst = 1'b1;
    clear = 1'b0;
    load_valid = 1'b0;
    load_index = '0;
    load_data = '0;
    load_replicate = 1'b0;
    load_accumulate = 1'b0;
    start = 1'b0;
    rd_valid = 1'b0;
    rd_bin = '0;
    idle_ok = 1'b1;
    step(4);
    rst = 1'b0;
    step(2);
    check(!busy && !done && bank_ce == 4'd0, "idle after reset");

    // abort by clear, then run the same case again
    load_case(0, counts[0], 7);
    step(10);
    start = 1'b1;
    step(1);
    start = 1'b0;
    step(1000);
    check(busy, "busy during the transform");
    clear = 1'b1;
    step(1);
    check(!busy && bank_ce == 4'd0, "clear stops the transform at once");
    clear = 1'b0;
    step(2500);
    check(done_count == 0, "no done after clear");

    first = 0;
    for (int number = 0; number < CASES; number++) begin
      // every other case starts in the cycle after its last load
      load_case(first, counts[number], (number == 2) ? 6 : 7);
      transform(names[number], (number % 2 == 0) ? 10 : 0);
      read_bins(names[number], 512 * number);
      first += counts[number];
    end

    check(idle_ok, "banks idle whenever the unit is not busy");
    finish_bench("fft");
  end

endmodule
