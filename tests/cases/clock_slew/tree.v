// Clock tree with a gated branch
module tree (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire clk_root;
  wire clk_gated;

  sg13g2_buf_1 u_root (.A(clk), .X(clk_root));
  sg13g2_slgcp_1 u_gate (.CLK(clk_root), .GATE(enable), .SCE(1'b0), .GCLK(clk_gated));
  sg13g2_dfrbpq_1 u_flop0 (.CLK(clk_root), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbpq_1 u_flop1 (.CLK(clk_root), .D(d[1]), .RESET_B(1'b1), .Q(q[1]));
  sg13g2_dfrbpq_1 u_flop2 (.CLK(clk_gated), .D(d[2]), .RESET_B(1'b1), .Q(q[2]));
  sg13g2_dfrbpq_1 u_flop3 (.CLK(clk_gated), .D(d[3]), .RESET_B(1'b1), .Q(q[3]));
endmodule
