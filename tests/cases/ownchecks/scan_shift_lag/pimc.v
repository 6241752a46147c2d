module pimc (clk,
    rst_n,
    dl_tdata,
    dl_tuser,
    dl_tvalid,
    dl_tready,
    ul_in_tdata,
    ul_in_tvalid,
    ul_in_tready,
    ul_out_tdata,
    ul_out_tuser,
    ul_out_tvalid,
    tck,
    tms,
    tdi,
    tdo,
    trst_n,
    scan_in,
    scan_out,
    scan_en,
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
 wire chain_8_link;
 wire chain_8_lockup;
 wire chain_8_falling;

 SDFHx1_ASAP7_75t_R chain_0_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R chain_1_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R chain_2_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R chain_3_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R chain_4_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[4]),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R chain_5_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[5]),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R chain_6_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[6]),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R chain_7_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[7]),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R chain_8_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(chain_8_link),
    .SE(scan_en),
    .SI(scan_in[8]));
 DLLx1_ASAP7_75t_L scan_lockup_8 (.CLK(clk),
    .D(chain_8_link),
    .Q(chain_8_lockup));
 SDFLx1_ASAP7_75t_R chain_8_flop_1 (.CLK(tck),
    .D(test_mode),
    .QN(chain_8_falling),
    .SE(scan_en),
    .SI(chain_8_lockup));
 SDFHx1_ASAP7_75t_R chain_8_flop_2 (.CLK(tck),
    .D(test_mode),
    .QN(scan_out[8]),
    .SE(scan_en),
    .SI(chain_8_falling));
 SDFHx1_ASAP7_75t_R chain_9_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[9]),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R chain_10_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[10]),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R chain_11_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[11]),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R chain_12_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[12]),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R chain_13_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[13]),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R chain_14_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[14]),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R chain_15_flop_0 (.CLK(clk),
    .D(test_mode),
    .QN(scan_out[15]),
    .SE(scan_en),
    .SI(scan_in[15]));
endmodule
