// Clock, checks and vector files shared by the unit testbenches.

  // CLOCK
  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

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

  task automatic finish_bench(input string unit);
    $display("%s: %0d passed, %0d failed", unit, passed, failed);
    if (failed != 0) begin
      $fatal(1, "%s bench failed", unit);
    end
    $finish;
  endtask

  // VECTORS
  // The file comes from +vectors, or from the unit's name in the current folder.
  function automatic string vector_path(input string unit);
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = {unit, ".txt"};
    end
    return path;
  endfunction

  function automatic int open_vectors(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    return handle;
  endfunction

  // A file that ends early leaves the last read without an item.
  task automatic close_vectors(input int handle, input int items, input string path);
    $fclose(handle);
    if (items < 1) begin
      $fatal(1, "%s ends early", path);
    end
  endtask
