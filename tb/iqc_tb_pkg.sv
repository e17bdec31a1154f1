package iqc_tb_pkg;

  localparam int CHAINS = 8;
  localparam int STF_TONES = 96;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_DET_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_MASK = 8'h04;
  localparam logic [7:0] ADDR_ESTIMATE = 8'h10;
  localparam logic [7:0] ADDR_OVERRIDE = 8'h11;
  localparam logic [7:0] ADDR_OVERRIDE_EN = 8'h12;
  localparam logic [7:0] ADDR_TONES = 8'h13;
  localparam logic [7:0] ADDR_PEAK = 8'h14;

  localparam logic [31:0] ID_VALUE = 32'h495143a0;
  localparam logic [31:0] CONTROL_RESET = 32'h00000021;
  localparam logic [31:0] DET_THRESHOLD_RESET = 32'h00000400;

  // Writable fields, the other bits read 0
  localparam logic [31:0] CONTROL_FIELDS = 32'h000000f1;
  localparam logic [31:0] OVERRIDE_EN_FIELDS = 32'h00000001;

  // STATUS FIELDS
  localparam int STATUS_DONE = 0;
  localparam int STATUS_PEAK_ANY = 8;
  localparam int STATUS_NO_ESTIMATE = 16;
  localparam int STATUS_ERROR = 24;
  localparam int STATUS_RESERVED = 25;

  // TONES(c) FIELDS
  localparam int TONES_GAIN_RANGE = 8;

  localparam longint COEF_DEADLINE = 4480;
  localparam int ESTIMATE_TOLERANCE = 0;

  function automatic logic [7:0] chain_addr(input int chain, input logic [7:0] base);
    return base + 8'(16 * chain);
  endfunction

  function automatic bit is_mapped(input logic [7:0] addr);
    if (addr <= 8'h06) begin
      return 1'b1;
    end
    if (addr >= 8'h10 && addr < 8'h90 && addr[3:0] <= 4'h6) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit is_read_write(input logic [7:0] addr);
    if (addr == ADDR_CONTROL || addr == ADDR_DET_THRESHOLD) begin
      return 1'b1;
    end
    return is_mapped(addr) && addr >= 8'h10 && (addr[3:0] == 4'h1 || addr[3:0] == 4'h2);
  endfunction

  function automatic logic [31:0] write_fields(input logic [7:0] addr);
    if (addr == ADDR_CONTROL) begin
      return CONTROL_FIELDS;
    end
    if (addr >= 8'h10 && addr[3:0] == 4'h2) begin
      return OVERRIDE_EN_FIELDS;
    end
    return 32'hffffffff;
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CONTROL: return CONTROL_RESET;
      ADDR_DET_THRESHOLD: return DET_THRESHOLD_RESET;
      default: return 32'h0;
    endcase
  endfunction

  // COMPENSATOR
  function automatic logic signed [15:0] saturate16(input longint value);
    if (value > 32767) begin
      return 16'sh7fff;
    end
    if (value < -32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] compensate(input logic [31:0] sample, input logic [31:0] coef);
    longint a;
    longint b;
    longint w_i;
    longint w_q;
    longint image_i;
    longint image_q;
    a = longint'(signed'(sample[31:16]));
    b = longint'(signed'(sample[15:0]));
    w_i = longint'(signed'(coef[31:16]));
    w_q = longint'(signed'(coef[15:0]));
    image_i = (w_i * a + w_q * b + 64'sd16384) >>> 15;
    image_q = (w_q * a - w_i * b + 64'sd16384) >>> 15;
    return {saturate16(a - image_i), saturate16(b - image_q)};
  endfunction

  // ESTIMATE TOLERANCE
  function automatic bit within_tolerance(input logic [31:0] got, input logic [31:0] expected);
    int delta_i;
    int delta_q;
    delta_i = int'(signed'(got[31:16])) - int'(signed'(expected[31:16]));
    delta_q = int'(signed'(got[15:0])) - int'(signed'(expected[15:0]));
    return delta_i <= ESTIMATE_TOLERANCE && delta_i >= -ESTIMATE_TOLERANCE
      && delta_q <= ESTIMATE_TOLERANCE && delta_q >= -ESTIMATE_TOLERANCE;
  endfunction

  function automatic int max_deviation(input int worst, input logic [31:0] got, input logic [31:0] expected);
    int delta_i;
    int delta_q;
    delta_i = int'(signed'(got[31:16])) - int'(signed'(expected[31:16]));
    delta_q = int'(signed'(got[15:0])) - int'(signed'(expected[15:0]));
    delta_i = delta_i < 0 ? -delta_i : delta_i;
    delta_q = delta_q < 0 ? -delta_q : delta_q;
    if (delta_i > worst) begin
      worst = delta_i;
    end
    if (delta_q > worst) begin
      worst = delta_q;
    end
    return worst;
  endfunction

  // VOTE
  function automatic logic [95:0] mirror(input logic [95:0] tones);
    logic [95:0] result;
    for (int t = 0; t < STF_TONES; t++) begin
      result[STF_TONES - 1 - t] = tones[t];
    end
    return result;
  endfunction

  function automatic logic [95:0] vote(input logic [95:0] maps [CHAINS], input int threshold);
    logic [95:0] counted;
    int count;
    for (int t = 0; t < STF_TONES; t++) begin
      count = 0;
      for (int c = 0; c < CHAINS; c++) begin
        count += int'(maps[c][t]);
      end
      counted[t] = count >= threshold;
    end
    return counted | mirror(counted);
  endfunction

endpackage
