// Reference for the flat skew check: a small ccs_engine with every flop and memory on the clock ports
module ccs_engine (core_clk, core_rst_n, res_clk, res_rst_n, lnk_valid, lnk_data, lnk_credit, cns_tvalid,
    cns_tready, cns_tdata, cns_tkeep, cns_tlast, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input res_clk;
  input res_rst_n;
  input lnk_valid;
  input [63:0] lnk_data;
  output lnk_credit;
  output cns_tvalid;
  input cns_tready;
  output [63:0] cns_tdata;
  output [7:0] cns_tkeep;
  output cns_tlast;
  input scan_en;
  input test_mode;
  input [39:0] scan_in;
  output [39:0] scan_out;

  SDFHx1_ASAP7_75t_L link_flop (.CLK(core_clk), .D(lnk_valid), .SE(scan_en), .SI(scan_in[32]), .QN(lnk_credit));
  SDFHx1_ASAP7_75t_L stream_flop (.CLK(res_clk), .D(cns_tready), .SE(scan_en), .SI(scan_in[39]), .QN(cns_tvalid));
  fakeram7_64x256 bank_macro (.clk(core_clk), .ce_in(lnk_valid), .we_in(lnk_data[0]), .addr_in(lnk_data[6:1]));
  ccs_aligner u_aligner0 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[7:0]), .scan_out(scan_out[7:0]));
  ccs_aligner u_aligner1 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[15:8]), .scan_out(scan_out[15:8]));
  ccs_aligner u_aligner2 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[23:16]), .scan_out(scan_out[23:16]));
  ccs_aligner u_aligner3 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[31:24]), .scan_out(scan_out[31:24]));
endmodule
