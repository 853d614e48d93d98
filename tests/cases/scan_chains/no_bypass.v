// Block whose reset retiming flop lacks its bypass
module small_block (clk_router, rst_router_n, test_mode, scan_en, scan_in, scan_out, data_in, data_out);
 input clk_router;
 input rst_router_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [1:0] data_in;
 output [1:0] data_out;
 wire rst_n;
 wire [5:0] q;
 wire [1:0] last;

 // The reset retiming flop clears the other flops with no test_mode bypass
 sg13g2_sdfrbpq_1 u_reset_retime (.CLK(clk_router), .D(rst_router_n), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(scan_en), .Q(rst_n));
 sg13g2_sdfrbpq_1 u_flop0 (.CLK(clk_router), .D(data_in[0]), .RESET_B(rst_n), .SCD(rst_n), .SCE(scan_en), .Q(q[0]));
 sg13g2_buf_1 u_hold0 (.A(q[0]), .X(q[1]));
 sg13g2_sdfrbpq_1 u_flop1 (.CLK(clk_router), .D(q[1]), .RESET_B(rst_n), .SCD(q[1]), .SCE(scan_en), .Q(q[2]));
 sg13g2_dllrq_1 u_lockup0 (.D(q[2]), .GATE_N(clk_router), .RESET_B(1'b1), .Q(last[0]));
 assign scan_out[0] = last[0];
 assign data_out[0] = q[2];

 sg13g2_sdfrbpq_1 u_flop2 (.CLK(clk_router), .D(data_in[1]), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q[3]));
 sg13g2_sdfrbpq_1 u_flop3 (.CLK(clk_router), .D(q[3]), .RESET_B(rst_n), .SCD(q[3]), .SCE(scan_en), .Q(q[4]));
 sg13g2_sdfrbpq_1 u_flop4 (.CLK(clk_router), .D(q[4]), .RESET_B(rst_n), .SCD(q[4]), .SCE(scan_en), .Q(q[5]));
 sg13g2_dllrq_1 u_lockup1 (.D(q[5]), .GATE_N(clk_router), .RESET_B(1'b1), .Q(last[1]));
 assign scan_out[1] = last[1];
 assign data_out[1] = q[5];
endmodule
