// Short-training averager and loader of both training fields into the FFT.
module iqc_averager (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [31:0] sample,
  input  logic        sample_valid,
  input  logic        stf_start,
  input  logic        ltf_start,
  output logic        a_ce,
  output logic        a_we,
  output logic [6:0]  a_addr,
  output logic [63:0] a_wdata,
  input  logic [63:0] a_rdata,
  output logic        load_valid,
  output logic [8:0]  load_index,
  output logic [63:0] load_data,
  output logic        load_replicate,
  output logic        load_accumulate,
  output logic        stf_done,
  output logic        ltf_done,
  output logic        busy
);

  localparam int SUM_BITS = 19;
  localparam logic [9:0] STF_LAST = 10'd639;
  localparam logic [9:0] LTF_LAST = 10'd1023;

  // RUN CONTROL
  logic       start;
  logic       running;            // taking samples of a field
  logic       ltf_mode;
  logic [9:0] count;              // index of the next sample
  logic [9:0] next_index;
  logic       next_ltf;
  logic       next_last;
  logic       restart;
  logic       take;

  assign start = stf_start | ltf_start;
  assign next_index = start ? 10'd0 : count;
  assign next_ltf = start ? ltf_start : ltf_mode;
  assign next_last = next_index == (next_ltf ? LTF_LAST : STF_LAST);
  assign restart = start | clear;
  assign take = sample_valid & (start | (running & ~clear));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      ltf_mode <= 1'b0;
      count <= '0;
    end else if (take) begin
      running <= ~next_last;
      ltf_mode <= next_ltf;
      count <= next_index + 10'd1;
    end else if (start) begin
      running <= 1'b1;
      ltf_mode <= ltf_start;
      count <= '0;
    end else if (clear) begin
      running <= 1'b0;
    end
  end

  // SAMPLE CAPTURE
  // The captured sample and its index stay put for the whole
  // read-add-write of that sample, which takes five of its seven cycles.
  logic [31:0] sample_held;
  logic [9:0]  index_held;
  logic        ltf_held;
  logic        last_held;
  logic [3:0]  stage;             // cycles 1 to 4 after capture

  always_ff @(posedge clk) begin
    if (take) begin
      sample_held <= sample;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_held <= '0;
      ltf_held <= 1'b0;
      last_held <= 1'b0;
    end else if (take) begin
      index_held <= next_index;
      ltf_held <= next_ltf;
      last_held <= next_last;
    end
  end

  // A restart drops the sample in flight, so its write and load never happen.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else if (restart) begin
      stage <= {3'b000, take};
    end else begin
      stage <= {stage[2:0], take};
    end
  end

  // SUMS
  logic                reads_memory;
  logic                writes_memory;
  logic                sends_load;
  logic [SUM_BITS-1:0] old_i;
  logic [SUM_BITS-1:0] old_q;
  logic [SUM_BITS-1:0] sum_i;
  logic [SUM_BITS-1:0] sum_q;

  assign reads_memory = ~ltf_held & (index_held[9:7] != 3'd0);
  assign writes_memory = ~ltf_held & ~index_held[9];
  assign sends_load = ltf_held | index_held[9];

  // Period 0 and the LTF add to zero instead of memory A.
  always_ff @(posedge clk) begin
    if (stage[1]) begin
      if (reads_memory) begin
        old_i <= a_rdata[32+SUM_BITS-1:32];
        old_q <= a_rdata[SUM_BITS-1:0];
      end else begin
        old_i <= '0;
        old_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      sum_i <= old_i + SUM_BITS'($signed(sample_held[31:16]));
      sum_q <= old_q + SUM_BITS'($signed(sample_held[15:0]));
    end
  end

  // MEMORY A
  logic memory_ce;
  logic memory_we;
  logic read_next;
  logic write_next;

  assign read_next = take & ~next_ltf & (next_index[9:7] != 3'd0);
  assign write_next = stage[2] & writes_memory & ~restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_ce <= 1'b0;
      memory_we <= 1'b0;
    end else begin
      memory_ce <= read_next | write_next;
      memory_we <= write_next;
    end
  end

  assign a_ce = memory_ce;
  assign a_we = memory_we;
  assign a_addr = index_held[6:0];
  assign a_wdata = {32'($signed(sum_i)), 32'($signed(sum_q))};

  // FFT LOAD PORT
  logic load_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
    end else if (restart) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= stage[2] & sends_load;
    end
  end

  assign load_valid = load_pending;
  assign load_index = ltf_held ? index_held[8:0] : {2'b00, index_held[6:0]};
  assign load_data = a_wdata;
  assign load_replicate = ~ltf_held;
  assign load_accumulate = ltf_held & index_held[9];

  // DONE AND BUSY
  logic stf_finished;
  logic ltf_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      stf_finished <= 1'b0;
      ltf_finished <= 1'b0;
    end else if (restart) begin
      stf_finished <= 1'b0;
      ltf_finished <= 1'b0;
    end else begin
      stf_finished <= stage[3] & last_held & ~ltf_held;
      ltf_finished <= stage[3] & last_held & ltf_held;
    end
  end

  assign stf_done = stf_finished;
  assign ltf_done = ltf_finished;
  assign busy = start | running | (stage != 4'd0) | stf_finished | ltf_finished;

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  iqc_check_start u_check_start (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  marks_exclusive: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    !(stf_start && ltf_start));
  mark_on_sample: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    start |-> sample_valid);
  // Within a run the clock never stops, so ticks are cycles here.
  sample_spacing: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    take && !start |-> !($past(take, 1) || $past(take, 2) || $past(take, 3) || $past(take, 4) ||
                         $past(take, 5) || $past(take, 6)));
  idle_memory: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    !busy |-> !a_ce);
`endif

endmodule
