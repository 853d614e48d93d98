module small_block (clk,
    data_out,
    data_in);
 input clk;
 output data_out;
 input [1:0] data_in;

 wire \sum[0] ;
 wire net1;
 wire net2;

 sg13g2_xor2_1 _1_ (.A(data_in[0]),
    .B(data_in[1]),
    .X(\sum[0] ));
 sg13g2_dfrbpq_1 _2_ (.CLK(clk),
    .D(\sum[0] ),
    .RESET_B(net2),
    .Q(net1));
 sg13g2_buf_1 _3_ (.A(net1),
    .X(data_out));
 sg13g2_tiehi _4_ (.L_HI(net2));
 small_part u_part (.in(data_in[1]),
    .out());
endmodule
