// Training sequencer: checks the timing marks and sends the chain commands.
module iqc_sequencer (
  input  logic clk,
  input  logic rst,
  input  logic enable,          // CONTROL bit 0
  input  logic sample_valid,    // rx_valid[0] at the top port
  input  logic pkt_detect,      // timing_pkt_detect at the top port
  input  logic ltf_start,       // timing_ltf_start at the top port
  input  logic all_done,        // every chain has raised status_done
  output logic seq_stf_start,
  output logic seq_ltf_start,
  output logic seq_abort
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LTF,
    ESTIMATE
  } state_t;

  state_t      state;
  logic [10:0] sample_number;   // number of the next valid sample
  logic        ltf_window;      // the next valid sample may carry the LTF mark
  logic        last_sample;     // the next valid sample is number 1,536

  // MARK DECISION
  // The marks come straight from the ports, so that the decision register and
  // the column register together match the top input register and the chain.
  // Every decision is made for a valid sample first and rx_valid[0] selects it
  // last, because it arrives from the south edge under column 0.
  logic detect_mark;
  logic ltf_mark;
  logic waiting;
  logic start_if_valid;
  logic accept_if_valid;
  logic abort_if_valid;
  logic start;
  logic accept;
  logic abort;

  assign detect_mark = pkt_detect && enable;
  assign ltf_mark = ltf_start && enable;
  assign waiting = state == WAIT_LTF;
  assign start_if_valid = detect_mark && (state == IDLE || (waiting && !ltf_mark));
  assign accept_if_valid = waiting && ltf_mark && ltf_window;
  assign abort_if_valid = waiting && ((ltf_mark && !ltf_window) || (last_sample && !ltf_mark && !detect_mark));
  assign start = sample_valid && start_if_valid;
  assign accept = sample_valid && accept_if_valid;
  assign abort = sample_valid && abort_if_valid;

  // SAMPLE COUNT
  logic [10:0] following_number;
  logic        following_window;
  logic        following_last;

  assign following_number = sample_number + 11'd1;
  assign following_window = following_number[10] && following_number[6:0] == 7'd0
                            && (!following_number[9] || following_number[8:7] == 2'b00);
  assign following_last = following_number == 11'd1536;

  // STATE
  state_t      state_if_valid;
  logic [10:0] number_if_valid;
  logic        window_if_valid;
  logic        last_if_valid;
  state_t      state_if_idle;

  always_comb begin
    state_if_valid = state;
    number_if_valid = sample_number;
    window_if_valid = ltf_window;
    last_if_valid = last_sample;
    if (start_if_valid) begin
      state_if_valid = WAIT_LTF;
      number_if_valid = 11'd1;
      window_if_valid = 1'b0;
      last_if_valid = 1'b0;
    end else if (accept_if_valid) begin
      state_if_valid = ESTIMATE;
    end else if (abort_if_valid) begin
      state_if_valid = IDLE;
    end else if (waiting) begin
      number_if_valid = following_number;
      window_if_valid = following_window;
      last_if_valid = following_last;
    end else if (state == ESTIMATE && all_done) begin
      state_if_valid = IDLE;
    end
  end

  assign state_if_idle = (state == ESTIMATE && all_done) ? IDLE : state;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      sample_number <= '0;
      ltf_window <= 1'b0;
      last_sample <= 1'b0;
    end else if (sample_valid) begin
      state <= state_if_valid;
      sample_number <= number_if_valid;
      ltf_window <= window_if_valid;
      last_sample <= last_if_valid;
    end else begin
      state <= state_if_idle;
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_stf_start <= 1'b0;
      seq_ltf_start <= 1'b0;
      seq_abort <= 1'b0;
    end else begin
      seq_stf_start <= start;
      seq_ltf_start <= accept;
      seq_abort <= abort;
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

  command_exclusive : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    $onehot0({seq_stf_start, seq_ltf_start, seq_abort}));

  count_bounded : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    state == WAIT_LTF |-> sample_number <= 11'd1536);
`endif

endmodule
