// Configuration register
module config_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // Run the clock during reset
  // The clear pin alone does not reach a register whose reset was already low
  // when a simulation starts, so the gate also opens while rst_n is low.
  clock_gate u_gate (
    .clk      (clk),
    .enable   (load || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= data;
    end
  end

endmodule
