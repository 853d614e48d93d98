// Reset retiming stages
module reset_retime #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_bypass_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Retime through plain registers, so that assertion is synchronous too
  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n[0] <= rst_in_n;
  end

  for (genvar index = 1; index < STAGES; index++) begin : g_stage
    always_ff @(posedge clk) begin
      stage_n[index] <= stage_n[index-1];
    end
  end

  // Bypass in test mode so that a zero shifted through a stage resets nothing
  assign rst_out_n = test_mode ? rst_bypass_n : stage_n[STAGES-1];

endmodule
