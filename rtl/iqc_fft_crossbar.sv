// Routing between the four FFT banks and the butterfly.
module iqc_fft_crossbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  input  logic         read_issue,
  input  logic [1:0]   read_bank_x,
  input  logic [6:0]   read_row_x,
  input  logic [1:0]   read_bank_y,
  input  logic [6:0]   read_row_y,

  input  logic         write_issue,
  input  logic [1:0]   write_bank_x,
  input  logic [6:0]   write_row_x,
  input  logic [1:0]   write_bank_y,
  input  logic [6:0]   write_row_y,
  input  logic [47:0]  x_result,
  input  logic [47:0]  y_result,

  input  logic         single_read,
  input  logic [1:0]   single_bank,
  input  logic [6:0]   single_row,

  input  logic         load_valid,
  input  logic [63:0]  load_data,
  input  logic         load_write,
  input  logic [3:0]   load_write_banks,
  input  logic [27:0]  load_write_rows,
  input  logic [47:0]  load_sum,

  output logic [47:0]  x_word,             // I in [47:24], Q in [23:0]
  output logic [47:0]  y_word,

  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [27:0]  bank_addr,
  output logic [255:0] bank_wdata,
  input  logic [255:0] bank_rdata
);

  // BANK PORTS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       read_x_hit;
    logic       read_y_hit;
    logic       write_x_hit;
    logic       write_y_hit;
    logic       single_hit;
    logic       load_hit;
    logic [5:0] users;
    logic       ce;
    logic       we;
    logic [6:0] row;
    logic [47:0] word;

    assign read_x_hit = read_issue & (read_bank_x == bank);
    assign read_y_hit = read_issue & (read_bank_y == bank);
    assign write_x_hit = write_issue & (write_bank_x == bank);
    assign write_y_hit = write_issue & (write_bank_y == bank);
    assign single_hit = single_read & (single_bank == bank);
    assign load_hit = load_write & load_write_banks[bank];
    assign users = {read_x_hit, read_y_hit, write_x_hit, write_y_hit, single_hit, load_hit};

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= |users;
        we <= write_x_hit | write_y_hit | load_hit;
      end
    end

    always_ff @(posedge clk) begin
      row <= ({7{read_x_hit}} & read_row_x)
           | ({7{read_y_hit}} & read_row_y)
           | ({7{write_x_hit}} & write_row_x)
           | ({7{write_y_hit}} & write_row_y)
           | ({7{single_hit}} & single_row)
           | ({7{load_hit}} & load_write_rows[7*bank +: 7]);
      word <= ({48{write_x_hit}} & x_result)
            | ({48{write_y_hit}} & y_result)
            | ({48{load_hit}} & load_sum);
    end

    assign bank_ce[bank] = ce;
    assign bank_we[bank] = we;
    assign bank_addr[7*bank +: 7] = row;
    assign bank_wdata[64*bank +: 64] = {{8{word[47]}}, word[47:24], {8{word[23]}}, word[23:0]};
  end

  // READ DATA
  // The banks are registered as they come, ahead of any selection, because
  // their clock-to-output leaves little of the cycle.
  logic [47:0] read_word [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    logic [47:0] captured;

    always_ff @(posedge clk) begin
      captured <= {bank_rdata[64*bank+32 +: 24], bank_rdata[64*bank +: 24]};
    end

    assign read_word[bank] = captured;
  end

  // OPERAND SELECT
  logic [1:0] x_bank [3];
  logic [1:0] y_bank [3];
  logic [2:0] x_zero;
  logic [2:0] y_load;
  logic [47:0] load_word;

  always_ff @(posedge clk) begin
    x_bank[0] <= read_issue ? read_bank_x : single_bank;
    y_bank[0] <= read_bank_y;
    x_zero[0] <= ~(read_issue | single_read);
    y_load[0] <= ~read_issue;
    for (int step = 1; step < 3; step++) begin
      x_bank[step] <= x_bank[step-1];
      y_bank[step] <= y_bank[step-1];
      x_zero[step] <= x_zero[step-1];
      y_load[step] <= y_load[step-1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      load_word <= {load_data[55:32], load_data[23:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_word <= '0;
    end else if (x_zero[2]) begin
      x_word <= '0;
    end else begin
      x_word <= read_word[x_bank[2]];
    end
  end

  always_ff @(posedge clk) begin
    if (y_load[2]) begin
      y_word <= load_word;
    end else begin
      y_word <= read_word[y_bank[2]];
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  iqc_check_start u_check_start (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  // Never two accesses to one bank in a cycle.
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    one_user: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
      $onehot0(g_bank[bank].users));
  end
`endif

endmodule
