module small_part (in,
    out);
 input in;
 output out;

 sg13g2_buf_1 _1_ (.A(in),
    .X(out));
 sg13g2_antennanp _2_ (.A(in));
endmodule
