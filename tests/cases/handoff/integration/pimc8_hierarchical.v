module pimc (clk, rst_n, dl_tdata, dl_tuser, dl_tvalid, dl_tready, ul_in_tdata, ul_in_tvalid, ul_in_tready,
    ul_out_tdata, ul_out_tuser, ul_out_tvalid, tck, tms, tdi, tdo, trst_n, scan_in, scan_out, scan_en,
    test_mode);
  input clk;
  input rst_n;
  input [63:0] dl_tdata;
  input dl_tuser;
  input dl_tvalid;
  output dl_tready;
  input [31:0] ul_in_tdata;
  input ul_in_tvalid;
  output ul_in_tready;
  output [31:0] ul_out_tdata;
  output ul_out_tuser;
  output ul_out_tvalid;
  input tck;
  input tms;
  input tdi;
  output tdo;
  input trst_n;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input scan_en;
  input test_mode;
endmodule

module pimc8 (clk, rst_n, dl_tdata, dl_tuser, dl_tvalid, dl_tready, ul_in_tdata, ul_in_tvalid, ul_in_tready,
    ul_out_tdata, ul_out_tuser, ul_out_tvalid, tck, tms, tdi, tdo, trst_n, scan_in, scan_out, scan_en,
    test_mode);
  input clk;
  input rst_n;
  input [63:0] dl_tdata;
  input dl_tuser;
  input dl_tvalid;
  output dl_tready;
  input [31:0] ul_in_tdata;
  input ul_in_tvalid;
  output ul_in_tready;
  output [31:0] ul_out_tdata;
  output ul_out_tuser;
  output ul_out_tvalid;
  input tck;
  input tms;
  input tdi;
  output tdo;
  input trst_n;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input scan_en;
  input test_mode;

  pimc u_core (.clk(clk), .rst_n(rst_n), .dl_tdata(dl_tdata), .dl_tuser(dl_tuser), .dl_tvalid(dl_tvalid),
    .dl_tready(dl_tready), .ul_in_tdata(ul_in_tdata), .ul_in_tvalid(ul_in_tvalid),
    .ul_in_tready(ul_in_tready), .ul_out_tdata(ul_out_tdata), .ul_out_tuser(ul_out_tuser),
    .ul_out_tvalid(ul_out_tvalid), .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode));
endmodule
