// Unit bench of the ratio estimator against the fixed-point model.
module ratio_tb;

  localparam int LANES = iqc_pkg::LANES;
  localparam int BLOCK = 388;
  localparam int MAX_CASES = 64;
  localparam int TIMEOUT = 5000;
  localparam int DEADLINE = 1170;      // at two or three lanes, 96 tones

  logic         clk = 1'b0;
  logic         rst;
  logic         clear;
  logic         start;
  logic [95:0]  mask;
  logic         s_ce;
  logic [6:0]   s_addr;
  logic [63:0]  s_rdata;
  logic         c_ce;
  logic [7:0]   c_addr;
  logic [63:0]  c_rdata;
  logic [31:0]  estimate;
  logic [6:0]   tones;
  logic         done;
  logic         no_tone;
  logic         gain_range;
  logic         busy;

  always #1 clk = ~clk;

  iqc_ratio u_dut (
    .clk         (clk),
    .test_enable (1'b0),
    .rst         (rst),
    .clear       (clear),
    .start       (start),
    .mask        (mask),
    .s_ce        (s_ce),
    .s_addr      (s_addr),
    .s_rdata     (s_rdata),
    .c_ce        (c_ce),
    .c_addr      (c_addr),
    .c_rdata     (c_rdata),
    .estimate    (estimate),
    .tones       (tones),
    .done        (done),
    .no_tone     (no_tone),
    .gain_range  (gain_range),
    .busy        (busy)
  );

  // MEMORIES
  // Read data are valid only in the cycle after a read and random otherwise.
  logic [63:0] s_memory [128];
  logic [63:0] c_memory [256];

  always_ff @(posedge clk) begin
    s_rdata <= s_ce ? s_memory[s_addr] : {$urandom, $urandom};
    c_rdata <= c_ce ? c_memory[c_addr] : {$urandom, $urandom};
  end

  always_ff @(posedge clk) begin
    if (!rst && s_ce) begin
      assert (s_addr < 7'd96) else $error("read of S word %0d", s_addr);
    end
  end

  // RECIPROCAL OVER ALL DIVISORS
  logic         recip_load;
  logic [17:0]  recip_divisor;
  logic [15:0]  recip_result;
  logic         recip_done;

  iqc_recip u_recip (
    .clk     (clk),
    .rst     (rst),
    .clear   (1'b0),
    .load    (recip_load),
    .divisor (recip_divisor),
    .result  (recip_result),
    .done    (recip_done)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int done_count = 0;

  always_ff @(posedge clk) begin
    if (done) begin
      done_count <= done_count + 1;
    end
    if (!rst) begin
      assert (!no_tone || done) else $error("no_tone without done");
      assert (!gain_range || (done && !no_tone)) else $error("gain_range without done or with no_tone");
    end
  end

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // CASES
  logic [63:0] vectors [1 + BLOCK * MAX_CASES];
  logic [15:0] reciprocals [1 << 17];
  string names [MAX_CASES];

  task automatic load_case(input int index, output int abort_cycles, output logic [41:0] expected);
    int base;
    base = 1 + BLOCK * index;
    abort_cycles = int'(vectors[base][63:32]);
    mask = {vectors[base + 2][31:0], vectors[base + 1]};
    for (int w = 0; w < 128; w++) begin
      s_memory[w] = vectors[base + 3 + w];
    end
    for (int w = 0; w < 256; w++) begin
      c_memory[w] = vectors[base + 131 + w];
    end
    expected = vectors[base + 387][41:0];
  endtask

  task automatic run(output int cycles);
    int count;
    count = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (!done && count < TIMEOUT) begin
      count++;
      @(negedge clk);
    end
    cycles = count + 1;
  endtask

  initial begin
    string path;
    string names_path;
    int file;
    int case_count;
    int abort_cycles;
    int cycles;
    int worst_cycles;
    int done_before;
    logic [41:0] expected;
    logic [31:0] previous_estimate;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    $readmemh(path, vectors);
    $readmemh({path.substr(0, path.len() - 8), "reciprocals"}, reciprocals);
    case_count = int'(vectors[0]);
    names_path = {path.substr(0, path.len() - 8), "names"};
    file = $fopen(names_path, "r");
    for (int n = 0; n < case_count; n++) begin
      names[n] = "";
      if (file != 0) begin
        void'($fgets(names[n], file));
      end
    end

    rst = 1'b1;
    clear = 1'b0;
    start = 1'b0;
    mask = '0;
    recip_load = 1'b0;
    recip_divisor = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    check("idle after reset", !busy && !done && estimate == '0 && tones == '0);

    // every divisor, one result each 9 cycles
    begin
      int wrong;
      wrong = 0;
      for (int d = 0; d < (1 << 17); d++) begin
        recip_divisor = 18'((1 << 17) + d);
        recip_load = 1'b1;
        @(negedge clk);
        recip_load = 1'b0;
        repeat (8) @(negedge clk);
        if (!recip_done || recip_result != reciprocals[d]) begin
          wrong++;
          if (wrong <= 4) begin
            $display("reciprocal of %0d: %0d, expected %0d", recip_divisor, recip_result, reciprocals[d]);
          end
        end
      end
      check($sformatf("reciprocal of every divisor (%0d wrong)", wrong), wrong == 0);
    end

    worst_cycles = 0;
    for (int n = 0; n < case_count; n++) begin
      load_case(n, abort_cycles, expected);
      previous_estimate = estimate;

      // abort part way, then run the case again
      if (abort_cycles != 0) begin
        done_before = done_count;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (abort_cycles) @(negedge clk);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        repeat (3) @(negedge clk);
        check($sformatf("case %0d aborted without done", n),
              done_count == done_before && !busy && estimate == previous_estimate);
      end

      done_before = done_count;
      run(cycles);
      check($sformatf("case %0d done within %0d cycles", n, TIMEOUT), done);
      check($sformatf("case %0d no_tone %0d expected %0d", n, no_tone, expected[40]), no_tone == expected[40]);
      check($sformatf("case %0d gain_range %0d expected %0d", n, gain_range, expected[41]),
            gain_range == expected[41]);
      check($sformatf("case %0d tones %0d expected %0d", n, tones, expected[38:32]), tones == expected[38:32]);
      check($sformatf("case %0d estimate %h expected %h", n, estimate, expected[31:0]),
            estimate == expected[31:0]);
      @(negedge clk);
      check($sformatf("case %0d done for one cycle", n), !done && !gain_range && !busy && done_count == done_before + 1);
      if (expected[38:32] == 7'd96 && LANES > 1) begin
        check($sformatf("case %0d within %0d cycles", n, DEADLINE), cycles <= DEADLINE);
      end
      if (cycles > worst_cycles) begin
        worst_cycles = cycles;
      end
      $display("case %2d %-24s tones %2d estimate %h%s cycles %0d", n, names[n].substr(0, names[n].len() - 2),
               tones, estimate, expected[41] ? " gain range" : "", cycles);
    end

    $display("lanes %0d, longest run %0d cycles from start to done", LANES, worst_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ratio estimator unit bench failed");
    end
    $finish;
  end

endmodule
