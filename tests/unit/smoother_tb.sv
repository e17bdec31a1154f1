// Unit testbench of the channel smoother against the reference model.
module smoother_tb;

  localparam int MAX_CASES = 24;
  localparam int BASE_CYCLES = 423;     // start to done, less the read latency
  localparam int CYCLE_LIMIT = 440;
  localparam int DONE_WAIT = 600;

  `include "unit_harness.svh"

  // CLOCK GATE
  logic gate_open = 1'b1;
  logic gated_clk;

  assign gated_clk = clk & gate_open;

  // DUT
  logic        rst = 1'b1;
  logic        clear = 1'b0;
  logic        start = 1'b0;
  logic [95:0] mask = '0;
  logic        rd_valid;
  logic [8:0]  rd_bin;
  logic [63:0] rd_data;
  logic        rd_data_valid;
  logic        c_ce;
  logic        c_we;
  logic [7:0]  c_addr;
  logic [63:0] c_wdata;
  logic        done;
  logic        busy;

  iqc_smoother dut (
    .clk           (gated_clk),
    .rst           (rst),
    .clear         (clear),
    .start         (start),
    .mask          (mask),
    .rd_valid      (rd_valid),
    .rd_bin        (rd_bin),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .c_ce          (c_ce),
    .c_we          (c_we),
    .c_addr        (c_addr),
    .c_wdata       (c_wdata),
    .done          (done),
    .busy          (busy)
  );

  always @(negedge clk) begin
    gate_open <= busy | rst;
  end

  // VECTORS
  int          case_count;
  logic [95:0] case_mask [MAX_CASES];
  logic [63:0] case_bins [MAX_CASES][512];
  logic [63:0] case_words [MAX_CASES][256];

  task automatic read_vectors(input string path);
    int handle;
    int items;
    handle = open_vectors(path);
    items = $fscanf(handle, "%d", case_count);
    for (int c = 0; c < case_count; c++) begin
      items = $fscanf(handle, "%h", case_mask[c]);
      for (int n = 0; n < 512; n++) begin
        items = $fscanf(handle, "%h", case_bins[c][n]);
      end
      for (int n = 0; n < 256; n++) begin
        items = $fscanf(handle, "%h", case_words[c][n]);
      end
    end
    close_vectors(handle, items, path);
  endtask

  // MEMORY C
  // A start clears the write counts, after the checker has read them.
  logic [63:0] memory_c [256];
  int          writes [256];

  always @(posedge clk) begin
    if (start) begin
      for (int w = 0; w < 256; w++) begin
        writes[w] <= 0;
      end
    end
    if (c_ce) begin
      check(c_we, "read of C");
      memory_c[c_addr] <= c_wdata;
      writes[c_addr] <= writes[c_addr] + 1;
    end
  end

  // CASE HOOKS
  task automatic apply_case(input int c);
    mask = case_mask[c];
  endtask

  function automatic bit memory_enabled();
    return c_ce;
  endfunction

  task automatic check_result(input int c);
    for (int w = 0; w < 256; w++) begin
      check(memory_c[w] == case_words[c][w],
            $sformatf("C word %0d is %h, expected %h (case %0d)", w, memory_c[w],
                      case_words[c][w], c));
      check(writes[w] == 1, $sformatf("C word %0d written %0d times", w, writes[w]));
    end
  endtask

  `include "spectrum_runs.svh"

  initial begin
    read_vectors(vector_path("smoother"));
    run_cases("smoother", 420);
  end

endmodule
