// Output merge
module output_merge #(
  parameter int DEPTH = router_pkg::MERGE_DEPTH,
  parameter bit POP_LAST = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [7:0]        wait_bound,
  input  logic [3:0]        source_mask,
  input  logic [3:0][31:0]  in_data,
  input  logic [3:0]        in_valid,
  output logic [3:0]        credit,
  output logic [5:0]        drained,
  output logic [31:0]       tx_data,
  output logic              tx_valid,
  input  logic              tx_ready
);

  logic             port_enabled;
  logic [3:0][31:0] arrival_event;
  logic [3:0]       arrival_valid;
  logic [3:0][31:0] held_head;
  logic [3:0]       arrival_first;
  logic [3:0]       occupied;
  logic [3:0][14:0] arrival_timestamp;
  logic [3:0][14:0] held_timestamp;
  logic [3:0][31:0] slot_head;
  logic [3:0]       grant;
  logic [3:0]       pop;
  logic [3:0][7:0]  wait_count;
  logic [3:0]       wait_met;
  logic             any_occupied;
  logic             stage_accept;
  logic             release_allowed;
  logic [31:0]      chosen_event;
  logic             chosen_valid;
  logic [1:0]       stage_discard;

  // Register the port enable
  // The enable comes from a distant configuration register and would
  // otherwise reach every shift select in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enabled <= 1'b0;
    end else begin
      port_enabled <= enable;
    end
  end

  // Sorted slots
  for (genvar s = 0; s < 4; s++) begin : g_slot
    merge_slot #(
      .DEPTH   (DEPTH),
      .POP_LAST(POP_LAST)
    ) u_slot (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_data      (in_data[s]),
      .in_valid     (in_valid[s]),
      .pop          (pop[s]),
      .arrival_event(arrival_event[s]),
      .arrival_valid(arrival_valid[s]),
      .held_head    (held_head[s]),
      .arrival_first(arrival_first[s]),
      .occupied     (occupied[s])
    );

    assign arrival_timestamp[s] = router_pkg::event_timestamp(arrival_event[s]);
    assign held_timestamp[s] = router_pkg::event_timestamp(held_head[s]);
    assign slot_head[s] = arrival_first[s] ? arrival_event[s] : held_head[s];
  end

  assign any_occupied = |occupied;

  // Choose the earliest head
  merge_choice u_choice (
    .arrival_timestamp(arrival_timestamp),
    .held_timestamp   (held_timestamp),
    .arrival_first    (arrival_first),
    .occupied         (occupied),
    .grant            (grant)
  );

  // Count the wait of every empty slot
  // The count is cleared from the arrival register, a cycle after in_valid,
  // to keep the bus input off this logic. No release sees the difference,
  // because the slot is occupied in that cycle.
  for (genvar s = 0; s < 4; s++) begin : g_wait
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_count[s] <= '0;
      end else if (arrival_valid[s]) begin
        wait_count[s] <= '0;
      end else if (!occupied[s] && any_occupied && (wait_count[s] != 8'hFF)) begin
        wait_count[s] <= wait_count[s] + 8'd1;
      end
    end

    assign wait_met[s] = !source_mask[s] || occupied[s] || (wait_count[s] >= wait_bound);
  end

  // Check for exactly one grant
  assert property (@(posedge clk) disable iff (!rst_n) !(|occupied) || ((grant != 4'b0) && ((grant & (grant - 4'b1)) == 4'b0)));

  // Allow a release
  assign release_allowed = stage_accept && (&wait_met);

  // Pop the granted head, or every head while disabled
  assign pop = port_enabled ? (grant & {4{release_allowed}}) : occupied;

  // Return credits and count drained events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
      drained <= '0;
    end else begin
      credit <= pop;
      drained <= {stage_discard, pop & {4{!port_enabled}}};
    end
  end

  // Select the granted head
  always_comb begin
    chosen_event = '0;
    for (int s = 0; s < 4; s++) begin
      chosen_event = chosen_event | ({32{grant[s]}} & slot_head[s]);
    end
  end

  assign chosen_valid = port_enabled && release_allowed && any_occupied;

  // Output register with skid entry
  output_stage u_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (port_enabled),
    .in_data (chosen_event),
    .in_valid(chosen_valid),
    .accept  (stage_accept),
    .discard (stage_discard),
    .tx_data (tx_data),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready)
  );

endmodule
