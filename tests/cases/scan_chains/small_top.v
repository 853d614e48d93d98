// Top segment ahead of two block instances
module small_top (clk_router, rst_router_n, test_mode, scan_en, scan_in, scan_out, data_in, data_out);
 input clk_router;
 input rst_router_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [1:0] data_in;
 output [1:0] data_out;
 wire [1:0] top_q;
 wire [1:0] between;
 wire [1:0] inner_data;

 // One top flop ahead of each block chain, then both blocks in turn
 sg13g2_sdfrbpq_1 u_top0 (.CLK(clk_router), .D(data_in[0]), .RESET_B(rst_router_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(top_q[0]));
 sg13g2_sdfrbpq_1 u_top1 (.CLK(clk_router), .D(data_in[1]), .RESET_B(rst_router_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(top_q[1]));
 small_block u_block0 (.clk_router(clk_router), .rst_router_n(rst_router_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(top_q), .scan_out(between), .data_in(data_in), .data_out(inner_data));
 small_block u_block1 (.clk_router(clk_router), .rst_router_n(rst_router_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in({between[1], between[0]}), .scan_out(scan_out), .data_in(inner_data), .data_out(data_out));
endmodule
