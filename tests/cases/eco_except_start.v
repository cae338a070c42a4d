// Start netlist of the frozen-exception case
module top (clk);
 input clk;
 AND2x2_ASAP7_75t_R _000101_ (.A(clk), .B(clk), .Y());
 SDFHx1_ASAP7_75t_R \u_x.q_reg[1]$_DFF_P_  (.CLK(clk));
endmodule
