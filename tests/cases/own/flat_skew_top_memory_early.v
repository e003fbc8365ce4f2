// Bad input for the flat skew check: a small ccs_engine whose registers and partitions take
// core_clk through eight buffers, while its one SRAM sits on the port itself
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
  wire [7:0] late_clk;

  BUFx2_ASAP7_75t_L delay_0 (.A(core_clk), .Y(late_clk[0]));
  BUFx2_ASAP7_75t_L delay_1 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_L delay_2 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_L delay_3 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_L delay_4 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_L delay_5 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_L delay_6 (.A(late_clk[5]), .Y(late_clk[6]));
  BUFx16f_ASAP7_75t_L delay_7 (.A(late_clk[6]), .Y(late_clk[7]));

  SDFHx1_ASAP7_75t_L link_flop (.CLK(late_clk[7]), .D(lnk_valid), .SE(scan_en), .SI(scan_in[32]), .QN(lnk_credit));
  SDFHx1_ASAP7_75t_L stream_flop (.CLK(res_clk), .D(cns_tready), .SE(scan_en), .SI(scan_in[39]), .QN(cns_tvalid));
  fakeram7_64x256 bank_macro (.clk(core_clk), .ce_in(lnk_valid), .we_in(lnk_data[0]), .addr_in(lnk_data[6:1]));
  ccs_aligner u_aligner0 (.core_clk(late_clk[7]), .scan_en(scan_en), .scan_in(scan_in[7:0]), .scan_out(scan_out[7:0]));
  ccs_aligner u_aligner1 (.core_clk(late_clk[7]), .scan_en(scan_en), .scan_in(scan_in[15:8]), .scan_out(scan_out[15:8]));
  ccs_aligner u_aligner2 (.core_clk(late_clk[7]), .scan_en(scan_en), .scan_in(scan_in[23:16]), .scan_out(scan_out[23:16]));
  ccs_aligner u_aligner3 (.core_clk(late_clk[7]), .scan_en(scan_en), .scan_in(scan_in[31:24]), .scan_out(scan_out[31:24]));
endmodule
