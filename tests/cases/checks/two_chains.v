// Two short scan chains, one through a clock gate, each flop with its scan enable. The scan shift
// check passes them at its default settling wait.
module two_chains (core_clk, scan_en, scan_mode, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire link_0;
  wire link_1;
  wire link_2;
  wire link_3;
  wire link_4;
  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clk), .ENA(1'b0), .SE(scan_en), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R first (.QN(link_0), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_SL stuck (.QN(link_1), .D(1'b0), .SE(scan_en), .SI(link_0), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R last (.QN(link_2), .D(1'b0), .SE(scan_en), .SI(link_1), .CLK(gated_clk));
  BUFx2_ASAP7_75t_R out_0 (.A(link_2), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L gated_0 (.QN(link_3), .D(1'b1), .SE(scan_en), .SI(scan_in[1]), .CLK(gated_clk));
  SDFHx1_ASAP7_75t_R gated_1 (.QN(link_4), .D(1'b1), .SE(scan_en), .SI(link_3), .CLK(core_clk));
  INVx1_ASAP7_75t_R out_1 (.A(link_4), .Y(scan_out[1]));
endmodule
