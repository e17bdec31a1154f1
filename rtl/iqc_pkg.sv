// Shared sizes, tone tables and tone arithmetic of Howlite-IQC.
package iqc_pkg;

  // SIZES
  localparam int LANES = 2;           // ratio-estimator lanes
  localparam int STF_TONES = 96;
  localparam int LTF_TONES = 416;
  localparam int FFT_POINTS = 512;
  localparam int CHAINS = 8;
  localparam int CHAIN_SCAN = 4;      // scan chains in one partition
  localparam int TOP_SCAN = 19;       // scan chains at the top ports

  // SIGN TABLES
  // Bit n is 1 where the known value of tone n is negative: sigma over the
  // 96 STF tones, Lt over the 416 LTF tones, and the sign product
  // Lt(k) Lt(-k) over the LTF tones.
  localparam logic [95:0] STF_SIGN = 96'hf25f25f250daf25f25f250da;
  localparam logic [415:0] LTF_SIGN = 416'hf530567d67eb3f530567d67eb3f530567d67eb30acfa9829814cf530567d67eb3f530567d67eb3f530567d67eb30acfa9829814c;
  localparam logic [415:0] LTF_PRODUCT_SIGN = 416'hc7b1c26438de3384e3d9bc721c384e3d9bc721cc7b1c26438de3c7b1c26438de3384e3d9bc721c384e3d9bc721cc7b1c26438de3;

  // TONE ARITHMETIC
  // Frequency index of STF tone t (0 to 95), in -256 to 255.
  function automatic int stf_tone_k(input int t);
    int subchannel;
    int position;
    int offset;
    subchannel = t / 12;
    position = t % 12;
    if (position < 6) begin
      offset = 4 * (position - 6);
    end else begin
      offset = 4 * (position - 5);
    end
    return 64 * subchannel - 224 + offset;
  endfunction

  // Frequency index of LTF tone i (0 to 415).
  function automatic int ltf_tone_k(input int i);
    int subchannel;
    int position;
    int offset;
    subchannel = i / 52;
    position = i % 52;
    if (position < 26) begin
      offset = position - 26;
    end else begin
      offset = position - 25;
    end
    return 64 * subchannel - 224 + offset;
  endfunction

  // STF tone that an LTF tone belongs to for masking.
  function automatic int ltf_mask_tone(input int i);
    int subchannel;
    int position;
    int offset;
    int magnitude;
    int step;
    subchannel = i / 52;
    position = i % 52;
    if (position < 26) begin
      offset = position - 26;
    end else begin
      offset = position - 25;
    end
    magnitude = (offset < 0) ? -offset : offset;
    step = (magnitude + 2) / 4;
    if (step < 1) begin
      step = 1;
    end
    if (step > 6) begin
      step = 6;
    end
    if (offset < 0) begin
      return 12 * subchannel + 6 - step;
    end
    return 12 * subchannel + 5 + step;
  endfunction

  // FFT bin of a frequency index.
  function automatic logic [8:0] tone_bin(input int k);
    return 9'(k);
  endfunction

endpackage
