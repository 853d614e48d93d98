// Output skid stage
module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        accept,
  output logic [1:0]  discard,
  output logic [31:0] tx_data,
  output logic        tx_valid,
  input  logic        tx_ready
);

  logic [31:0] skid_data;
  logic        skid_valid;
  logic        output_free;
  logic        tx_load;
  logic        skid_load;
  logic        tx_clk;
  logic        skid_clk;

  // Take a new event only while the skid entry is empty
  // The skid entry catches the event that was granted in the cycle in which
  // tx_ready fell, so accept never has to depend on tx_ready.
  assign accept = !skid_valid;
  assign output_free = !tx_valid || tx_ready;

  // Report the entries that a disable throws away
  // An output event that is taken at the same edge is issued, not discarded.
  assign discard = enable ? 2'b00 : {skid_valid, tx_valid && !tx_ready};

  // Step the output and skid valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!enable) begin
      tx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      tx_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Gate the output register, and run it during reset as config_register does
  assign tx_load = (enable && output_free && (skid_valid || in_valid)) || !rst_n;

  clock_gate u_tx_gate (
    .clk      (clk),
    .enable   (tx_load),
    .scan_en  (scan_en),
    .gated_clk(tx_clk)
  );

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
    end else begin
      tx_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Gate the skid entry, and run it during reset
  assign skid_load = (enable && !output_free && in_valid) || !rst_n;

  clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

  // Check the accept rule
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && skid_valid));

endmodule
