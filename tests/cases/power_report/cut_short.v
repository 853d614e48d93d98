// Partition netlist cut off inside a clock buffer's connections
module link_partition (clk_router);
  input clk_router;
  wire clknet_0_clk_router;
  sg13g2_buf_16 clkbuf_0_clk_router (.A(clk_router),
    .X(clknet_0_clk_router);
endmodule
