// Quarter-wave twiddle table of the training FFT.
module iqc_fft_twiddle (
  input  logic               clk,
  input  logic [7:0]         twiddle_index,     // e, five cycles ahead of the outputs
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // QUARTER WAVE
  // Q(n) = round(cos(2 pi n / 512) * 2^14), n = 0 to 128.
  function automatic logic [14:0] quarter_wave(input logic [7:0] index);
    logic [14:0] value;
    case (index)
      8'd0: value = 15'd16384;
      8'd1: value = 15'd16383;
      8'd2: value = 15'd16379;
      8'd3: value = 15'd16373;
      8'd4: value = 15'd16364;
      8'd5: value = 15'd16353;
      8'd6: value = 15'd16340;
      8'd7: value = 15'd16324;
      8'd8: value = 15'd16305;
      8'd9: value = 15'd16284;
      8'd10: value = 15'd16261;
      8'd11: value = 15'd16235;
      8'd12: value = 15'd16207;
      8'd13: value = 15'd16176;
      8'd14: value = 15'd16143;
      8'd15: value = 15'd16107;
      8'd16: value = 15'd16069;
      8'd17: value = 15'd16029;
      8'd18: value = 15'd15986;
      8'd19: value = 15'd15941;
      8'd20: value = 15'd15893;
      8'd21: value = 15'd15843;
      8'd22: value = 15'd15791;
      8'd23: value = 15'd15736;
      8'd24: value = 15'd15679;
      8'd25: value = 15'd15619;
      8'd26: value = 15'd15557;
      8'd27: value = 15'd15493;
      8'd28: value = 15'd15426;
      8'd29: value = 15'd15357;
      8'd30: value = 15'd15286;
      8'd31: value = 15'd15213;
      8'd32: value = 15'd15137;
      8'd33: value = 15'd15059;
      8'd34: value = 15'd14978;
      8'd35: value = 15'd14896;
      8'd36: value = 15'd14811;
      8'd37: value = 15'd14724;
      8'd38: value = 15'd14635;
      8'd39: value = 15'd14543;
      8'd40: value = 15'd14449;
      8'd41: value = 15'd14354;
      8'd42: value = 15'd14256;
      8'd43: value = 15'd14155;
      8'd44: value = 15'd14053;
      8'd45: value = 15'd13949;
      8'd46: value = 15'd13842;
      8'd47: value = 15'd13733;
      8'd48: value = 15'd13623;
      8'd49: value = 15'd13510;
      8'd50: value = 15'd13395;
      8'd51: value = 15'd13279;
      8'd52: value = 15'd13160;
      8'd53: value = 15'd13039;
      8'd54: value = 15'd12916;
      8'd55: value = 15'd12792;
      8'd56: value = 15'd12665;
      8'd57: value = 15'd12537;
      8'd58: value = 15'd12406;
      8'd59: value = 15'd12274;
      8'd60: value = 15'd12140;
      8'd61: value = 15'd12004;
      8'd62: value = 15'd11866;
      8'd63: value = 15'd11727;
      8'd64: value = 15'd11585;
      8'd65: value = 15'd11442;
      8'd66: value = 15'd11297;
      8'd67: value = 15'd11151;
      8'd68: value = 15'd11003;
      8'd69: value = 15'd10853;
      8'd70: value = 15'd10702;
      8'd71: value = 15'd10549;
      8'd72: value = 15'd10394;
      8'd73: value = 15'd10238;
      8'd74: value = 15'd10080;
      8'd75: value = 15'd9921;
      8'd76: value = 15'd9760;
      8'd77: value = 15'd9598;
      8'd78: value = 15'd9434;
      8'd79: value = 15'd9269;
      8'd80: value = 15'd9102;
      8'd81: value = 15'd8935;
      8'd82: value = 15'd8765;
      8'd83: value = 15'd8595;
      8'd84: value = 15'd8423;
      8'd85: value = 15'd8250;
      8'd86: value = 15'd8076;
      8'd87: value = 15'd7900;
      8'd88: value = 15'd7723;
      8'd89: value = 15'd7545;
      8'd90: value = 15'd7366;
      8'd91: value = 15'd7186;
      8'd92: value = 15'd7005;
      8'd93: value = 15'd6823;
      8'd94: value = 15'd6639;
      8'd95: value = 15'd6455;
      8'd96: value = 15'd6270;
      8'd97: value = 15'd6084;
      8'd98: value = 15'd5897;
      8'd99: value = 15'd5708;
      8'd100: value = 15'd5520;
      8'd101: value = 15'd5330;
      8'd102: value = 15'd5139;
      8'd103: value = 15'd4948;
      8'd104: value = 15'd4756;
      8'd105: value = 15'd4563;
      8'd106: value = 15'd4370;
      8'd107: value = 15'd4176;
      8'd108: value = 15'd3981;
      8'd109: value = 15'd3786;
      8'd110: value = 15'd3590;
      8'd111: value = 15'd3393;
      8'd112: value = 15'd3196;
      8'd113: value = 15'd2999;
      8'd114: value = 15'd2801;
      8'd115: value = 15'd2603;
      8'd116: value = 15'd2404;
      8'd117: value = 15'd2205;
      8'd118: value = 15'd2006;
      8'd119: value = 15'd1806;
      8'd120: value = 15'd1606;
      8'd121: value = 15'd1406;
      8'd122: value = 15'd1205;
      8'd123: value = 15'd1005;
      8'd124: value = 15'd804;
      8'd125: value = 15'd603;
      8'd126: value = 15'd402;
      8'd127: value = 15'd201;
      8'd128: value = 15'd0;
      default: value = 15'd0;
    endcase
    return value;
  endfunction

  // ALIGN
  logic [7:0] index_delay [3];

  always_ff @(posedge clk) begin
    index_delay[0] <= twiddle_index;
    index_delay[1] <= index_delay[0];
    index_delay[2] <= index_delay[1];
  end

  // LOOKUP
  logic [6:0]  offset;
  logic [14:0] quarter_near;
  logic [14:0] quarter_far;
  logic        second_quadrant;

  assign offset = index_delay[2][6:0];

  always_ff @(posedge clk) begin
    quarter_near <= quarter_wave({1'b0, offset});
    quarter_far <= quarter_wave(8'd128 - {1'b0, offset});
    second_quadrant <= index_delay[2][7];
  end

  // FOLD
  always_ff @(posedge clk) begin
    if (second_quadrant) begin
      cosine <= -$signed({1'b0, quarter_far});
      sine <= $signed({1'b0, quarter_near});
    end else begin
      cosine <= $signed({1'b0, quarter_near});
      sine <= $signed({1'b0, quarter_far});
    end
  end

endmodule
