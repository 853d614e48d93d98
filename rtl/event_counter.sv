// Event counter
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [2:0]  amount,
  output logic [15:0] count
);

  logic gated_clk;

  // Run the clock during reset, as config_register does
  clock_gate u_gate (
    .clk      (clk),
    .enable   (clear || (amount != 3'd0) || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // Clear on a register write, which wins over a count in the same cycle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= 16'd0;
    end else begin
      count <= count + 16'(amount);
    end
  end

endmodule
