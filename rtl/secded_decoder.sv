// SEC-DED decoder
module secded_decoder #(
  parameter int USED_BITS = 57
) (
  input  logic [63:0]          codeword,
  output logic [USED_BITS-1:0] data,
  output logic                 single_error,
  output logic                 double_error
);

  logic [5:0] syndrome;
  logic       parity;

  // Compute the syndrome and the overall parity
  for (genvar k = 0; k < secded_pkg::CHECK_BITS; k++) begin : g_syndrome
    localparam logic [56:0] COVERED = secded_pkg::coverage(k);
    assign syndrome[k] = codeword[57+k] ^ (^(codeword[56:0] & COVERED));
  end

  assign parity = ^codeword;

  // Correct the data bit that the syndrome names
  for (genvar i = 0; i < USED_BITS; i++) begin : g_correct
    localparam logic [5:0] POSITION = 6'(secded_pkg::data_position(i));
    assign data[i] = codeword[i] ^ (parity && (syndrome == POSITION));
  end

  // Classify the error
  assign single_error = parity;
  assign double_error = !parity && (syndrome != 6'd0);

endmodule
