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
 wire middle;
 wire spare_c0_r0_tie;


 INVx1_ASAP7_75t_SL first (.A(dl_tvalid),
    .Y(middle));
 INVx1_ASAP7_75t_SL second (.A(middle),
    .Y(dl_tready));
 TIELOx1_ASAP7_75t_R tie_low (.L(tdo));
 NAND2x1_ASAP7_75t_L spare_c0_r0_nand2_0 (.A(spare_c0_r0_tie), .B(spare_c0_r0_tie),
    .Y());
 NAND2x1_ASAP7_75t_L spare_c0_r0_nand2_1 (.A(spare_c0_r0_tie), .B(spare_c0_r0_tie),
    .Y());
 NOR2x1_ASAP7_75t_L spare_c0_r0_nor2_0 (.A(spare_c0_r0_tie), .B(spare_c0_r0_tie),
    .Y());
 NOR2x1_ASAP7_75t_L spare_c0_r0_nor2_1 (.A(spare_c0_r0_tie), .B(spare_c0_r0_tie),
    .Y());
 AOI22x1_ASAP7_75t_L spare_c0_r0_aoi22 (.A1(spare_c0_r0_tie), .A2(spare_c0_r0_tie), .B1(spare_c0_r0_tie), .B2(spare_c0_r0_tie),
    .Y());
 AO22x1_ASAP7_75t_L spare_c0_r0_ao22 (.A1(spare_c0_r0_tie), .A2(spare_c0_r0_tie), .B1(spare_c0_r0_tie), .B2(spare_c0_r0_tie),
    .Y());
 INVx2_ASAP7_75t_L spare_c0_r0_inv_0 (.A(spare_c0_r0_tie),
    .Y());
 INVx2_ASAP7_75t_L spare_c0_r0_inv_1 (.A(spare_c0_r0_tie),
    .Y());
 BUFx2_ASAP7_75t_L spare_c0_r0_buf_0 (.A(spare_c0_r0_tie),
    .Y());
 BUFx2_ASAP7_75t_L spare_c0_r0_buf_1 (.A(spare_c0_r0_tie),
    .Y());
 SDFHx1_ASAP7_75t_L spare_c0_r0_flop (.CLK(spare_c0_r0_tie), .D(spare_c0_r0_tie), .SE(spare_c0_r0_tie), .SI(spare_c0_r0_tie),
    .QN());
 TIELOx1_ASAP7_75t_L spare_c0_r0_tielo (.L(spare_c0_r0_tie));
endmodule
