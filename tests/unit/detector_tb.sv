// Unit testbench of the jammer detector against the reference model.
module detector_tb;

  localparam int MAX_CASES = 24;
  localparam int BASE_CYCLES = 101;     // start to done, less the read latency
  localparam int CYCLE_LIMIT = 120;
  localparam int DONE_WAIT = 200;

  `include "unit_harness.svh"

  // CLOCK GATE
  logic gate_open = 1'b1;
  logic gated_clk;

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
    handle = open_vectors(path);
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
    close_vectors(handle, items, path);
  endtask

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

  // CASE HOOKS
  task automatic apply_case(input int c);
    threshold = case_threshold[c];
  endtask

  function automatic bit memory_enabled();
    return s_ce;
  endfunction

  task automatic check_result(input int c);
    check(pending_map == case_map[c], $sformatf("peak map %h, expected %h (case %0d)",
                                                pending_map, case_map[c], c));
    for (int t = 0; t < 96; t++) begin
      check(memory_s[t] == case_words[c][t], $sformatf("S word %0d is %h, expected %h", t,
                                                       memory_s[t], case_words[c][t]));
      check(writes[t] == 1, $sformatf("S word %0d written %0d times", t, writes[t]));
    end
  endtask

  `include "spectrum_runs.svh"

  initial begin
    read_vectors(vector_path("detector"));
    run_cases("detector", 100);
  end

endmodule
