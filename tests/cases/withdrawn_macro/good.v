// Table bank on the current memory
module table_bank (
  input  wire        clk,
  input  wire [8:0]  address,
  output wire [63:0] read_data
);

  // RM_IHPSG13_1P_1024x64_c2_bm_bist u_old (.A_CLK(clk));
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_bank.u_macro  (
    .A_CLK(clk),
    .A_ADDR(address),
    .A_DOUT(read_data)
  );

endmodule
