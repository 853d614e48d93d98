// Two block instances joined through one inverter
module small_top (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;
 wire between;
 wire inverted;

 small_block u_block0 (.clk(clk), .data_in(data_in), .data_out(between));
 sg13g2_inv_1 u_spine (.A(between), .Y(inverted));
 small_block u_block1 (.clk(clk), .data_in(inverted), .data_out(data_out));
endmodule
