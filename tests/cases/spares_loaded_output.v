// expect: spare_d0r0_inv_0 pin Y drives u_ingress.fix_inv/A
module eru (clk_core,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clknet_leaf;
 wire spare_d0r0_high;
 wire spare_d0r0_low;
 wire spare_d0r0_flop_0_scan;
 wire spare_d1r0_high;
 wire spare_d1r0_low;

 BUFx12f_ASAP7_75t_L clkbuf_leaf (.A(clk_core),
    .Y(clknet_leaf));
 AO22x1_ASAP7_75t_R spare_d0r0_ao22_0 (.A1(spare_d0r0_high),
    .A2(spare_d0r0_high),
    .B1(spare_d0r0_high),
    .B2(spare_d0r0_high));
 AOI22x1_ASAP7_75t_R spare_d0r0_aoi22_0 (.A1(spare_d0r0_high),
    .A2(spare_d0r0_high),
    .B1(spare_d0r0_high),
    .B2(spare_d0r0_high));
 SDFHx1_ASAP7_75t_R spare_d0r0_flop_0 (.CLK(clknet_leaf),
    .QN(spare_d0r0_flop_0_scan),
    .D(spare_d0r0_low),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R spare_d0r0_inv_0 (.A(spare_d0r0_low),
    .Y(spare_d0r0_inv_0_out));
 INVx1_ASAP7_75t_R \u_ingress.fix_inv  (.A(spare_d0r0_inv_0_out));
 INVx1_ASAP7_75t_R spare_d0r0_inv_1 (.A(spare_d0r0_low));
 NAND2x1_ASAP7_75t_R spare_d0r0_nand2_0 (.A(spare_d0r0_high),
    .B(spare_d0r0_high));
 NAND2x1_ASAP7_75t_R spare_d0r0_nand2_1 (.A(spare_d0r0_high),
    .B(spare_d0r0_high));
 NOR2x1_ASAP7_75t_R spare_d0r0_nor2_0 (.A(spare_d0r0_low),
    .B(spare_d0r0_low));
 NOR2x1_ASAP7_75t_R spare_d0r0_nor2_1 (.A(spare_d0r0_low),
    .B(spare_d0r0_low));
 OAI22x1_ASAP7_75t_R spare_d0r0_oai22_0 (.A1(spare_d0r0_low),
    .A2(spare_d0r0_low),
    .B1(spare_d0r0_low),
    .B2(spare_d0r0_low));
 TIEHIx1_ASAP7_75t_R spare_d0r0_tiehi (.H(spare_d0r0_high));
 TIELOx1_ASAP7_75t_R spare_d0r0_tielo (.L(spare_d0r0_low));
 XOR2x1_ASAP7_75t_R spare_d0r0_xor2_0 (.A(spare_d0r0_low),
    .B(spare_d0r0_low));
 AO22x1_ASAP7_75t_R spare_d1r0_ao22_0 (.A1(spare_d1r0_high),
    .A2(spare_d1r0_high),
    .B1(spare_d1r0_high),
    .B2(spare_d1r0_high));
 AOI22x1_ASAP7_75t_R spare_d1r0_aoi22_0 (.A1(spare_d1r0_high),
    .A2(spare_d1r0_high),
    .B1(spare_d1r0_high),
    .B2(spare_d1r0_high));
 SDFHx1_ASAP7_75t_R spare_d1r0_flop_0 (.CLK(clknet_leaf),
    .QN(scan_out[0]),
    .D(spare_d1r0_low),
    .SE(scan_en),
    .SI(spare_d0r0_flop_0_scan));
 INVx1_ASAP7_75t_R spare_d1r0_inv_0 (.A(spare_d1r0_low));
 INVx1_ASAP7_75t_R spare_d1r0_inv_1 (.A(spare_d1r0_low));
 NAND2x1_ASAP7_75t_R spare_d1r0_nand2_0 (.A(spare_d1r0_high),
    .B(spare_d1r0_high));
 NAND2x1_ASAP7_75t_R spare_d1r0_nand2_1 (.A(spare_d1r0_high),
    .B(spare_d1r0_high));
 NOR2x1_ASAP7_75t_R spare_d1r0_nor2_0 (.A(spare_d1r0_low),
    .B(spare_d1r0_low));
 NOR2x1_ASAP7_75t_R spare_d1r0_nor2_1 (.A(spare_d1r0_low),
    .B(spare_d1r0_low));
 OAI22x1_ASAP7_75t_R spare_d1r0_oai22_0 (.A1(spare_d1r0_low),
    .A2(spare_d1r0_low),
    .B1(spare_d1r0_low),
    .B2(spare_d1r0_low));
 TIEHIx1_ASAP7_75t_R spare_d1r0_tiehi (.H(spare_d1r0_high));
 TIELOx1_ASAP7_75t_R spare_d1r0_tielo (.L(spare_d1r0_low));
 XOR2x1_ASAP7_75t_R spare_d1r0_xor2_0 (.A(spare_d1r0_low),
    .B(spare_d1r0_low));
endmodule
