module sgu (clk_core);
  input clk_core;
  SDFHx1_ASAP7_75t_L \u_ctrl.counter[9][0]$_SDFF_PP0_  (.CLK(clk_core));
endmodule
