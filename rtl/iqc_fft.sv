// Training FFT: 512 points in place on four single-port banks.
module iqc_fft (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  input  logic         load_valid,
  input  logic [8:0]   load_index,
  input  logic [63:0]  load_data,
  input  logic         load_replicate,
  input  logic         load_accumulate,

  input  logic         start,
  output logic         done,

  input  logic         rd_valid,
  input  logic [8:0]   rd_bin,
  output logic [63:0]  rd_data,
  output logic         rd_data_valid,

  output logic         busy,

  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [27:0]  bank_addr,
  output logic [255:0] bank_wdata,
  input  logic [255:0] bank_rdata
);

  // Cycles from rd_valid to rd_data_valid.
  localparam int RD_LATENCY = 4;

  // CONTROL
  logic        read_issue;
  logic [1:0]  read_bank_x;
  logic [6:0]  read_row_x;
  logic [1:0]  read_bank_y;
  logic [6:0]  read_row_y;
  logic [7:0]  twiddle_index;
  logic        write_issue;
  logic [1:0]  write_bank_x;
  logic [6:0]  write_row_x;
  logic [1:0]  write_bank_y;
  logic [6:0]  write_row_y;
  logic        single_read;
  logic [1:0]  single_bank;
  logic [6:0]  single_row;
  logic        load_write;
  logic [3:0]  load_write_banks;
  logic [27:0] load_write_rows;

  iqc_fft_control #(
    .READ_LATENCY (RD_LATENCY)
  ) u_control (
    .clk              (clk),
    .rst              (rst),
    .clear            (clear),
    .start            (start),
    .done             (done),
    .busy             (busy),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .load_replicate   (load_replicate),
    .load_accumulate  (load_accumulate),
    .rd_valid         (rd_valid),
    .rd_bin           (rd_bin),
    .rd_data_valid    (rd_data_valid),
    .read_issue       (read_issue),
    .read_bank_x      (read_bank_x),
    .read_row_x       (read_row_x),
    .read_bank_y      (read_bank_y),
    .read_row_y       (read_row_y),
    .twiddle_index    (twiddle_index),
    .write_issue      (write_issue),
    .write_bank_x     (write_bank_x),
    .write_row_x      (write_row_x),
    .write_bank_y     (write_bank_y),
    .write_row_y      (write_row_y),
    .single_read      (single_read),
    .single_bank      (single_bank),
    .single_row       (single_row),
    .load_write       (load_write),
    .load_write_banks (load_write_banks),
    .load_write_rows  (load_write_rows)
  );

  // TWIDDLE
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  iqc_fft_twiddle u_twiddle (
    .clk           (clk),
    .twiddle_index (twiddle_index),
    .cosine        (cosine),
    .sine          (sine)
  );

  // CROSSBAR
  logic [47:0] x_word;
  logic [47:0] y_word;
  logic [47:0] x_result;
  logic [47:0] y_result;
  logic [47:0] load_sum;

  iqc_fft_crossbar u_crossbar (
    .clk              (clk),
    .rst              (rst),
    .clear            (clear),
    .read_issue       (read_issue),
    .read_bank_x      (read_bank_x),
    .read_row_x       (read_row_x),
    .read_bank_y      (read_bank_y),
    .read_row_y       (read_row_y),
    .write_issue      (write_issue),
    .write_bank_x     (write_bank_x),
    .write_row_x      (write_row_x),
    .write_bank_y     (write_bank_y),
    .write_row_y      (write_row_y),
    .x_result         (x_result),
    .y_result         (y_result),
    .single_read      (single_read),
    .single_bank      (single_bank),
    .single_row       (single_row),
    .load_valid       (load_valid),
    .load_data        (load_data),
    .load_write       (load_write),
    .load_write_banks (load_write_banks),
    .load_write_rows  (load_write_rows),
    .load_sum         (load_sum),
    .x_word           (x_word),
    .y_word           (y_word),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata)
  );

  // BUTTERFLY
  iqc_fft_butterfly u_butterfly (
    .clk      (clk),
    .x_word   (x_word),
    .y_word   (y_word),
    .cosine   (cosine),
    .sine     (sine),
    .load_sum (load_sum),
    .x_result (x_result),
    .y_result (y_result)
  );

  // RESULT
  assign rd_data = {{8{x_word[47]}}, x_word[47:24], {8{x_word[23]}}, x_word[23:0]};

endmodule
