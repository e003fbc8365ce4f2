// Partition of the small ccs_engine for the flat skew check
module ccs_aligner (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire first;

  SDFHx1_ASAP7_75t_L first_flop (.CLK(core_clk), .D(scan_in[1]), .SE(scan_en), .SI(scan_in[0]), .QN(first));
  SDFHx1_ASAP7_75t_L second_flop (.CLK(core_clk), .D(scan_in[2]), .SE(scan_en), .SI(first), .QN(scan_out[0]));
  fakeram_256x128 store_macro (.clk(core_clk), .ce_in(scan_in[3]), .we_in(scan_in[4]));
endmodule
