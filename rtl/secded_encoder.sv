// SEC-DED encoder
module secded_encoder (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  logic [5:0] check;

  // Form the Hamming check bits
  for (genvar k = 0; k < secded_pkg::CHECK_BITS; k++) begin : g_check
    localparam logic [56:0] COVERED = secded_pkg::coverage(k);
    assign check[k] = ^(data & COVERED);
  end

  // Add the overall parity bit
  assign codeword = {^{check, data}, check, data};

endmodule
