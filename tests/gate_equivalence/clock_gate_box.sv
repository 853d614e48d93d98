// Clock gate, a black box for the proof
(* blackbox *)
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
endmodule
