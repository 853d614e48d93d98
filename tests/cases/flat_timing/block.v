// Block of two flops with an inverter between
module small_block (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;
 wire middle;
 wire launched;

 sg13g2_dfrbpq_1 u_first (.CLK(clk), .D(data_in), .RESET_B(1'b1), .Q(launched));
 sg13g2_inv_1 u_logic (.A(launched), .Y(middle));
 sg13g2_dfrbpq_1 u_last (.CLK(clk), .D(middle), .RESET_B(1'b1), .Q(data_out));
endmodule
