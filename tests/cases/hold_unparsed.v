// expect: unparsed statement
module eru (clk_core,
    in_valid,
    out_valid);
 input clk_core;
 input in_valid;
 output out_valid;

 wire net1;
 wire net2;

 BUFx2_ASAP7_75t_R hold1 (.A(in_valid),
    .Y(net1));
 DFFHQNx1_ASAP7_75t_R \u_ingress.valid  (.CLK(clk_core),
    .D(net1),
    .QN(net2));
 always @(posedge clk_core) out_valid <= net2;
endmodule
