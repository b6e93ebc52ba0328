module sgu (a,
    clk_core,
    y);
 input a;
 input clk_core;
 output y;

 wire n1;

 INVx1_ASAP7_75t_R u_inv (.A(a),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R r (.CLK(clk_core),
    .D(n1),
    .QN(y));
 BUFx2_ASAP7_75t_R b1 (.A(n1),
    .Y());
endmodule
