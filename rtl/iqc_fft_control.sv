// Butterfly schedule, load and read sequencing of the training FFT.
module iqc_fft_control #(
  parameter int READ_LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        start,
  output logic        done,
  output logic        busy,

  input  logic        load_valid,
  input  logic [8:0]  load_index,
  input  logic        load_replicate,
  input  logic        load_accumulate,

  input  logic        rd_valid,
  input  logic [8:0]  rd_bin,
  output logic        rd_data_valid,

  output logic        read_issue,          // butterfly read, bank ports next cycle
  output logic [1:0]  read_bank_x,
  output logic [6:0]  read_row_x,
  output logic [1:0]  read_bank_y,
  output logic [6:0]  read_row_y,
  output logic [7:0]  twiddle_index,

  output logic        write_issue,         // butterfly write, bank ports next cycle
  output logic [1:0]  write_bank_x,
  output logic [6:0]  write_row_x,
  output logic [1:0]  write_bank_y,
  output logic [6:0]  write_row_y,

  output logic        single_read,         // accumulate or result read
  output logic [1:0]  single_bank,
  output logic [6:0]  single_row,

  output logic        load_write,
  output logic [3:0]  load_write_banks,
  output logic [27:0] load_write_rows
);

  // Cycles from a butterfly's read at the bank ports to its write there.
  // Must equal the crossbar and butterfly pipeline, and must be odd.
  localparam int DEPTH = 7;
  localparam int STAGE_CYCLES = 256 + DEPTH;
  localparam int LOAD_STAGES = 6;      // through the write at the bank ports

  // ADDRESS FUNCTIONS
  function automatic logic [1:0] bank_of(input logic [8:0] address);
    logic even_parity;
    logic odd_parity;
    even_parity = address[0] ^ address[2] ^ address[4] ^ address[6] ^ address[8];
    odd_parity = address[1] ^ address[3] ^ address[5] ^ address[7];
    return {odd_parity, even_parity};
  endfunction

  // Address X of butterfly number count in a stage. One bit of the other
  // parity group is set so that this group's parity equals count[0].
  function automatic logic [8:0] butterfly_address(input logic [3:0] stage, input logic [7:0] count);
    logic [8:0] span;
    logic [8:0] low_mask;
    logic [7:0] index;
    logic [8:0] spread;
    logic [8:0] address;
    logic       other_parity;
    logic [8:0] fix;
    span = 9'h100 >> stage;
    low_mask = span - 9'd1;
    if (stage[0] || stage == 4'd8) begin
      index = {count[7:1], 1'b0};
    end else begin
      index = {count[7:2], 1'b0, count[1]};
    end
    spread = {index, 1'b0};
    address = (spread & ~low_mask & ~span) | ({1'b0, index} & low_mask);
    if (stage[0]) begin
      other_parity = address[0] ^ address[2] ^ address[4] ^ address[6] ^ address[8];
      fix = 9'd1;
    end else begin
      other_parity = address[1] ^ address[3] ^ address[5] ^ address[7];
      fix = 9'd2;
    end
    if (other_parity != count[0]) begin
      address = address | fix;
    end
    return address;
  endfunction

  function automatic logic [8:0] bit_reverse(input logic [8:0] value);
    logic [8:0] reversed;
    for (int position = 0; position < 9; position++) begin
      reversed[position] = value[8 - position];
    end
    return reversed;
  endfunction

  // START
  logic read_run;
  logic write_run;
  logic write_last;
  logic last_written;
  logic start_pending;
  logic [LOAD_STAGES-1:0] load_stage;
  logic [READ_LATENCY-1:0] result_pending;
  logic transform_active;
  logic begin_transform;

  assign transform_active = start_pending | read_run | write_run | write_last | last_written;
  assign begin_transform = start_pending & ~read_run & ~write_run & ~(|load_stage) & ~(|result_pending);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      start_pending <= 1'b0;
    end else if (begin_transform) begin
      start_pending <= 1'b0;
    end else if (start && !transform_active) begin
      start_pending <= 1'b1;
    end
  end

  // READ SEQUENCE
  logic [3:0] read_stage;
  logic [8:0] read_count;
  logic       read_now;
  logic [8:0] read_address_x;
  logic [8:0] read_address_y;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_run <= 1'b0;
      read_stage <= '0;
      read_count <= '0;
    end else if (begin_transform) begin
      read_run <= 1'b1;
      read_stage <= '0;
      read_count <= '0;
    end else if (read_run) begin
      if (read_stage == 4'd8 && read_count == 9'd255) begin
        read_run <= 1'b0;
      end
      if (read_count == 9'(STAGE_CYCLES - 1)) begin
        read_count <= '0;
        read_stage <= read_stage + 4'd1;
      end else begin
        read_count <= read_count + 9'd1;
      end
    end
  end

  assign read_now = read_run & ~read_count[8];
  assign read_address_x = butterfly_address(read_stage, read_count[7:0]);
  assign read_address_y = read_address_x | (9'h100 >> read_stage);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_issue <= 1'b0;
    end else begin
      read_issue <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_x <= bank_of(read_address_x);
    read_row_x <= read_address_x[8:2];
    read_bank_y <= bank_of(read_address_y);
    read_row_y <= read_address_y[8:2];
    twiddle_index <= 8'(read_address_x << read_stage);
  end

  // WRITE SEQUENCE
  // The write sequence repeats the read sequence DEPTH cycles later.
  logic [3:0] write_stage;
  logic [8:0] write_count;
  logic       write_now;
  logic       begin_write;
  logic [8:0] write_address_x;
  logic [8:0] write_address_y;

  assign begin_write = read_run & (read_stage == 4'd0) & (read_count == 9'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_run <= 1'b0;
      write_stage <= '0;
      write_count <= '0;
    end else if (begin_write) begin
      write_run <= 1'b1;
      write_stage <= '0;
      write_count <= '0;
    end else if (write_run) begin
      if (write_stage == 4'd8 && write_count == 9'd255) begin
        write_run <= 1'b0;
      end
      if (write_count == 9'(STAGE_CYCLES - 1)) begin
        write_count <= '0;
        write_stage <= write_stage + 4'd1;
      end else begin
        write_count <= write_count + 9'd1;
      end
    end
  end

  assign write_now = write_run & ~write_count[8];
  assign write_address_x = butterfly_address(write_stage, write_count[7:0]);
  assign write_address_y = write_address_x | (9'h100 >> write_stage);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_issue <= 1'b0;
      write_last <= 1'b0;
      last_written <= 1'b0;
      done <= 1'b0;
    end else begin
      write_issue <= write_now;
      write_last <= write_run & (write_stage == 4'd8) & (write_count == 9'd255);
      last_written <= write_last;
      done <= last_written;
    end
  end

  always_ff @(posedge clk) begin
    write_bank_x <= bank_of(write_address_x);
    write_row_x <= write_address_x[8:2];
    write_bank_y <= bank_of(write_address_y);
    write_row_y <= write_address_y[8:2];
  end

  // SINGLE READS
  logic [8:0] single_address;

  assign single_read = (load_valid & load_accumulate) | rd_valid;
  assign single_address = load_valid ? load_index : bit_reverse(rd_bin);
  assign single_bank = bank_of(single_address);
  assign single_row = single_address[8:2];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      result_pending <= '0;
    end else begin
      result_pending <= {result_pending[READ_LATENCY-2:0], rd_valid};
    end
  end

  assign rd_data_valid = result_pending[READ_LATENCY-1];

  // LOAD WRITE
  // A replicated word goes to time indices i + 128 q, whose bits 8 and 7
  // take all four values, so bank b gets the copy with those bits set to
  // the bank number less the parity of the low seven bits.
  logic low_even_parity;
  logic low_odd_parity;

  assign low_even_parity = load_index[0] ^ load_index[2] ^ load_index[4] ^ load_index[6];
  assign low_odd_parity = load_index[1] ^ load_index[3] ^ load_index[5];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      load_stage <= '0;
    end else begin
      load_stage <= {load_stage[LOAD_STAGES-2:0], load_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (load_replicate) begin
          load_write_banks[bank] <= 1'b1;
          load_write_rows[7*bank +: 7] <= {bank[0] ^ low_even_parity, bank[1] ^ low_odd_parity, load_index[6:2]};
        end else begin
          load_write_banks[bank] <= (bank_of(load_index) == 2'(bank));
          load_write_rows[7*bank +: 7] <= load_index[8:2];
        end
      end
    end
  end

  assign load_write = load_stage[LOAD_STAGES-2];

  // BUSY
  assign busy = transform_active | (|load_stage) | (|result_pending);

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  iqc_check_start u_check_start (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  // No butterfly of a stage is read while an earlier stage still writes.
  stage_order: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    read_now && write_now |-> read_stage == write_stage);

  load_spacing: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0 || clear !== 1'b0)
    load_valid |-> !(|load_stage[LOAD_STAGES-2:0]));

  load_mode: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    load_valid |-> !(load_replicate && load_accumulate));

  load_idle: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0 || clear !== 1'b0)
    load_valid |-> !transform_active && !(|result_pending));

  read_idle: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0 || clear !== 1'b0)
    rd_valid |-> !transform_active && !(|load_stage) && !load_valid);

  start_idle: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0 || clear !== 1'b0)
    start |-> !transform_active);
`endif

endmodule
