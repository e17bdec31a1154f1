// Unit testbench of the image compensator against the reference model.
module compensator_tb;

  localparam int MAX_CYCLES = 16384;

  `include "unit_harness.svh"

  // DUT
  logic        rst = 1'b1;
  logic [31:0] sample = '0;
  logic        sample_valid = 1'b0;
  logic [31:0] coefficient = '0;
  logic [31:0] corrected;
  logic        corrected_valid;

  iqc_compensator dut (
    .clk             (clk),
    .rst             (rst),
    .sample          (sample),
    .sample_valid    (sample_valid),
    .coefficient     (coefficient),
    .corrected       (corrected),
    .corrected_valid (corrected_valid)
  );

  // VECTORS
  // One line a cycle: reset, valid, sample and coefficient in, then whether
  // the outputs are known, and corrected_valid and corrected in that cycle.
  int          cycle_count;
  logic        vector_rst [MAX_CYCLES];
  logic        vector_valid [MAX_CYCLES];
  logic [31:0] vector_sample [MAX_CYCLES];
  logic [31:0] vector_coefficient [MAX_CYCLES];
  logic        vector_known [MAX_CYCLES];
  logic        vector_out_valid [MAX_CYCLES];
  logic [31:0] vector_out [MAX_CYCLES];

  task automatic read_vectors(input string path);
    int handle;
    int items;
    handle = open_vectors(path);
    items = $fscanf(handle, "%d", cycle_count);
    if (cycle_count > MAX_CYCLES) begin
      $fatal(1, "%0d cycles of vectors, at most %0d", cycle_count, MAX_CYCLES);
    end
    for (int n = 0; n < cycle_count; n++) begin
      items = $fscanf(handle, "%d %d %h %h %d %d %h", vector_rst[n], vector_valid[n],
                       vector_sample[n], vector_coefficient[n], vector_known[n],
                       vector_out_valid[n], vector_out[n]);
    end
    close_vectors(handle, items, path);
  endtask

  // RESULTS
  int outputs = 0;
  int saturated = 0;

  // RUN
  initial begin
    read_vectors(vector_path("compensator"));

    for (int n = 0; n < cycle_count; n++) begin
      @(posedge clk);
      #1;
      rst = vector_rst[n];
      sample_valid = vector_valid[n];
      sample = vector_sample[n];
      coefficient = vector_coefficient[n];
      @(negedge clk);
      if (vector_known[n]) begin
        check(corrected_valid == vector_out_valid[n],
              $sformatf("vector %0d: corrected_valid %0d, expected %0d", n, corrected_valid,
                        vector_out_valid[n]));
        check(corrected == vector_out[n],
              $sformatf("vector %0d: corrected %h, expected %h", n, corrected, vector_out[n]));
        if (corrected_valid) begin
          outputs++;
          if (corrected[31:16] == 16'h8000 || corrected[31:16] == 16'h7fff ||
              corrected[15:0] == 16'h8000 || corrected[15:0] == 16'h7fff) begin
            saturated++;
          end
        end
      end
    end

    check(outputs > 4000 && saturated > 100, $sformatf("%0d outputs, %0d at a limit", outputs,
                                                       saturated));
    $display("compensator: %0d samples out, %0d at a limit", outputs, saturated);
    finish_bench("compensator");
  end

endmodule
