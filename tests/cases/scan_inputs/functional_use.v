// Bad input for scripts/check_scan_inputs.py: scan_in[0] also reaches a flop's functional data
// pin, and scan_in[1] reaches a scan flop whose scan enable is not scan_en.
module small_block (clk, scan_en, test_mode, scan_in, d, q);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  input d;
  output [2:0] q;
  wire net1;
  wire net2;
  sg13g2_buf_1 input1 (.A(scan_in[0]),
    .X(net1));
  sg13g2_buf_1 input2 (.A(scan_en),
    .X(net2));
  sg13g2_sdfrbpq_1 flop0 (.CLK(clk),
    .D(d),
    .Q(q[0]),
    .RESET_B(net2),
    .SCD(net1),
    .SCE(net2));
  sg13g2_sdfrbpq_1 flop1 (.CLK(clk),
    .D(net1),
    .Q(q[1]),
    .RESET_B(net2),
    .SCD(d),
    .SCE(net2));
  sg13g2_sdfrbpq_1 flop2 (.CLK(clk),
    .D(d),
    .Q(q[2]),
    .RESET_B(net2),
    .SCD(scan_in[1]),
    .SCE(test_mode));
endmodule
