// Read multiplexer, peak-map shadow and westward read register of one column.
module iqc_top_readback
  import iqc_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      load,               // a request enters the column's bus register
  input  logic [7:0]                addr_in,            // its address
  input  logic                      capture,            // the read passes this column now
  input  logic [31:0]               read_data_in,       // from the east
  output logic                      read_valid,
  output logic [31:0]               read_data,

  // CHAINS, SOUTH THEN NORTH
  input  logic [1:0][STF_TONES-1:0] peak_map,
  input  logic [1:0][31:0]          status_estimate,
  input  logic [1:0][6:0]           status_tones,
  input  logic [1:0]                gain_range,         // TONES bit 8
  input  logic [1:0][31:0]          override_value,
  input  logic [1:0]                override_en
);

  localparam int COLUMNS = CHAINS / 2;
  localparam logic [3:0] NO_SHADOW = 4'hf;             // an unmapped group

  // SOURCES OF THE READ MUX
  localparam int ESTIMATE = 0;
  localparam int OVERRIDE = 1;
  localparam int OVERRIDE_EN = 2;
  localparam int TONES = 3;
  localparam int PEAK0 = 4;
  localparam int PEAK1 = 5;
  localparam int PEAK2 = 6;
  localparam int SHADOW1 = 7;
  localparam int SHADOW2 = 8;
  localparam int SOURCES = 9;

  // DECODE
  // The selects are decoded as the request enters the column and held with
  // it, so that the multiplexer sees registers only. The shadow tag changes
  // only as a read passes, well before the next request, so the hit is
  // decoded here too.
  logic [3:0]         group_in;
  logic [3:0]         slot_in;
  logic [1:0]         own_in;
  logic [3:0]         shadow_tag;
  logic               hit_in;
  logic [3:0]         group;
  logic               word0;
  logic               side;
  logic [SOURCES-1:0] select;
  logic               select_clk;

  assign group_in = addr_in[7:4];
  assign slot_in = addr_in[3:0];
  assign own_in[0] = group_in == 4'(COLUMN + 1);
  assign own_in[1] = group_in == 4'(COLUMN + COLUMNS + 1);
  assign hit_in = shadow_tag == group_in;

  iqc_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    group <= group_in;
    word0 <= slot_in == 4'd4 && group_in <= 4'(CHAINS);
    side <= own_in[1];
    select[ESTIMATE] <= (|own_in) && slot_in == 4'd0;
    select[OVERRIDE] <= (|own_in) && slot_in == 4'd1;
    select[OVERRIDE_EN] <= (|own_in) && slot_in == 4'd2;
    select[TONES] <= (|own_in) && slot_in == 4'd3;
    select[PEAK0] <= (|own_in) && slot_in == 4'd4;
    select[PEAK1] <= (|own_in) && slot_in == 4'd5 && !hit_in;
    select[PEAK2] <= (|own_in) && slot_in == 4'd6 && !hit_in;
    select[SHADOW1] <= (|own_in) && slot_in == 4'd5 && hit_in;
    select[SHADOW2] <= (|own_in) && slot_in == 4'd6 && hit_in;
  end

  // SHADOW
  // Every column keeps its own copy of the tag, the group of the value whose
  // word 0 was read last, and the shadow holds words 1 and 2 of that value
  // when it is one of this column's maps. The shadow loads at the edge that
  // takes word 0 into the read register, so both come from one map.
  logic [63:0] shadow;
  logic        shadow_load;
  logic        shadow_clk;

  assign shadow_load = capture && select[PEAK0];

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_tag <= NO_SHADOW;
    end else if (capture && word0) begin
      shadow_tag <= group;
    end
  end

  iqc_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= peak_map[side][95:32];
  end

  // READ MUX
  logic [31:0] local_word;

  always_comb begin
    local_word = '0;
    local_word |= {32{select[ESTIMATE]}} & status_estimate[side];
    local_word |= {32{select[OVERRIDE]}} & override_value[side];
    local_word |= {32{select[OVERRIDE_EN]}} & {31'd0, override_en[side]};
    local_word |= {32{select[TONES]}} & {23'd0, gain_range[side], 1'b0, status_tones[side]};
    local_word |= {32{select[PEAK0]}} & peak_map[side][31:0];
    local_word |= {32{select[PEAK1]}} & peak_map[side][63:32];
    local_word |= {32{select[PEAK2]}} & peak_map[side][95:64];
    local_word |= {32{select[SHADOW1]}} & shadow[31:0];
    local_word |= {32{select[SHADOW2]}} & shadow[63:32];
  end

  // READ REGISTER
  // Columns that do not hold the address add zero, so the word is the OR of
  // all four by the time it reaches the register file.
  logic read_clk;

  iqc_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= local_word | read_data_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= capture;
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

  one_source : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    capture |-> $onehot0(select));
`endif

endmodule
