// Receive skid buffer
module receive_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  output logic        rx_ready,
  output logic [31:0] head_data,
  output logic        head_valid,
  input  logic        head_take
);

  logic [31:0] spare_data;
  logic        spare_valid;
  logic        accept;
  logic        head_free;
  logic        head_load;
  logic        spare_load;
  logic [1:0]  count_next;
  logic        head_clk;
  logic        spare_clk;

  assign accept = rx_valid && rx_ready;
  assign head_free = !head_valid || head_take;

  // Route the arrival to the head when it is free and the spare is empty
  assign head_load = head_free && (spare_valid || accept);
  assign spare_load = accept && !(head_free && !spare_valid);

  // Count the entries held after this cycle
  assign count_next = 2'(head_valid) + 2'(spare_valid) + 2'(accept) - 2'(head_take);

  // Clear the valid flags synchronously because they form the SRAM enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_free ? (spare_valid || accept) : 1'b1;
      spare_valid <= head_free ? (spare_valid && accept) : (spare_valid || accept);
    end
  end

  // Gate the head entry
  clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : rx_data;
  end

  // Gate the spare entry
  clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= rx_data;
  end

  // Offer room only while the port is enabled and out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= enable && (count_next != 2'd2);
    end
  end

endmodule
