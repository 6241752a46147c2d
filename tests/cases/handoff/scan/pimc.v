module pimc (clk,
    scan_in,
    scan_out,
    scan_en);
 input clk;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input scan_en;
 wire chain_0_link;
 wire chain_1_link;
 wire chain_2_link;
 wire chain_3_link;
 wire chain_4_link;
 wire chain_5_link;
 wire chain_6_link;
 wire chain_7_link;
 wire chain_8_link;
 wire chain_9_link;
 wire chain_10_link;
 wire chain_11_link;
 wire chain_12_link;
 wire chain_13_link;
 wire chain_14_link;
 wire chain_15_link;
 wire chain_3_link_inverted;

 SDFHx1_ASAP7_75t_R chain_0_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_0_link),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R chain_0_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(chain_0_link));
 SDFHx1_ASAP7_75t_R chain_1_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_1_link),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R chain_1_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(chain_1_link));
 SDFHx1_ASAP7_75t_R chain_2_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_2_link),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R chain_2_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(chain_2_link));
 SDFHx1_ASAP7_75t_R chain_3_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_3_link),
    .SE(scan_en),
    .SI(scan_in[3]));
 INVx1_ASAP7_75t_R chain_3_inverter (.A(chain_3_link),
    .Y(chain_3_link_inverted));
 SDFHx1_ASAP7_75t_R chain_3_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(chain_3_link_inverted));
 SDFHx1_ASAP7_75t_R chain_4_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_4_link),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R chain_4_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[4]),
    .SE(scan_en),
    .SI(chain_4_link));
 SDFHx1_ASAP7_75t_R chain_5_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_5_link),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R chain_5_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[5]),
    .SE(scan_en),
    .SI(chain_5_link));
 SDFHx1_ASAP7_75t_R chain_6_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_6_link),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R chain_6_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[6]),
    .SE(scan_en),
    .SI(chain_6_link));
 SDFHx1_ASAP7_75t_R chain_7_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_7_link),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R chain_7_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[7]),
    .SE(scan_en),
    .SI(chain_7_link));
 SDFHx1_ASAP7_75t_R chain_8_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_8_link),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R chain_8_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[8]),
    .SE(scan_en),
    .SI(chain_8_link));
 SDFHx1_ASAP7_75t_R chain_9_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_9_link),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R chain_9_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[9]),
    .SE(scan_en),
    .SI(chain_9_link));
 SDFHx1_ASAP7_75t_R chain_10_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_10_link),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R chain_10_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[10]),
    .SE(scan_en),
    .SI(chain_10_link));
 SDFHx1_ASAP7_75t_R chain_11_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_11_link),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R chain_11_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[11]),
    .SE(scan_en),
    .SI(chain_11_link));
 SDFHx1_ASAP7_75t_R chain_12_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_12_link),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R chain_12_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[12]),
    .SE(scan_en),
    .SI(chain_12_link));
 SDFHx1_ASAP7_75t_R chain_13_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_13_link),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R chain_13_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[13]),
    .SE(scan_en),
    .SI(chain_13_link));
 SDFHx1_ASAP7_75t_R chain_14_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_14_link),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R chain_14_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[14]),
    .SE(scan_en),
    .SI(chain_14_link));
 SDFHx1_ASAP7_75t_R chain_15_flop_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain_15_link),
    .SE(scan_en),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_R chain_15_flop_1 (.CLK(clk),
    .D(scan_en),
    .QN(scan_out[15]),
    .SE(scan_en),
    .SI(chain_15_link));
endmodule
