// Reset synchronizer
module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synchronized_n;

  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk     (clk),
    .rst_n   (rst_in_n),
    .data_in (1'b1),
    .data_out(synchronized_n)
  );

  // Bypass in test mode so that scan shifting never resets the logic
  assign rst_out_n = test_mode ? rst_in_n : synchronized_n;

endmodule
