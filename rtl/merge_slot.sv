// Sorted merge slot
module merge_slot #(
  parameter int DEPTH = router_pkg::MERGE_DEPTH,
  parameter bit POP_LAST = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        pop,
  output logic [31:0] arrival_event,
  output logic        arrival_valid,
  output logic [31:0] held_head,
  output logic        arrival_first,
  output logic        occupied
);

  import router_pkg::earlier;
  import router_pkg::event_timestamp;

  logic        arrival_clk;
  logic        store_clk;
  logic        store_enable;
  logic [31:0] held_event [DEPTH];
  logic [DEPTH-1:0] held_valid;
  logic [DEPTH:0]   goes_before;
  logic [DEPTH-1:0] place_hold;
  logic [DEPTH-1:0] place_pop;
  logic [DEPTH:0]   hold_mark;
  logic [DEPTH:0]   pop_mark;
  logic [DEPTH-1:0] take_ahead;
  logic [DEPTH-1:0] take_own;
  logic [DEPTH-1:0] take_behind;
  logic [DEPTH-1:0] take_arrival;
  logic [31:0] store_event [DEPTH];
  logic [DEPTH-1:0] store_valid;

  // Capture the arriving event
  // The bus goes straight into the arrival register, so no logic sits behind
  // the port. The arrival is the head when it is earlier than entry 0, and it
  // is sorted into the held entries at the next edge unless it is popped.
  clock_gate u_arrival_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_event <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  // Compare the arrival with every held entry
  // An empty entry counts as later than the arrival, so the first entry that
  // the arrival goes before is its place, also when it lands behind the last.
  for (genvar k = 0; k < DEPTH; k++) begin : g_compare
    assign goes_before[k] = !held_valid[k] || earlier(event_timestamp(arrival_event), event_timestamp(held_event[k]));
  end

  assign goes_before[DEPTH] = 1'b1;

  // Mark the entries at and behind the place
  // place_hold applies when nothing is popped, place_pop when entry 0 is
  // popped in the same cycle and the others move forward first.
  for (genvar k = 0; k < DEPTH; k++) begin : g_place
    assign place_hold[k] = arrival_valid && (|goes_before[k:0]);
    assign place_pop[k] = arrival_valid && (|goes_before[k+1:1]);
  end

  // Select the source of every entry
  // The one-hot selects are decoded once per entry, so that pop, which comes
  // last in the cycle, is one gate ahead of the data multiplexers.
  assign hold_mark = {place_hold, 1'b0};
  assign pop_mark = {place_pop, 1'b0};

  for (genvar k = 0; k < DEPTH; k++) begin : g_next
    logic [31:0] ahead_event;
    logic [31:0] behind_event;
    logic        ahead_valid;
    logic        behind_valid;

    if (k == 0) begin : g_first
      assign ahead_event = '0;
      assign ahead_valid = 1'b0;
    end else begin : g_follow
      assign ahead_event = held_event[k-1];
      assign ahead_valid = held_valid[k-1];
    end

    if (k == DEPTH - 1) begin : g_last
      assign behind_event = '0;
      assign behind_valid = 1'b0;
    end else begin : g_lead
      assign behind_event = held_event[k+1];
      assign behind_valid = held_valid[k+1];
    end

    assign take_ahead[k] = !pop && hold_mark[k];
    assign take_own[k] = pop ? (arrival_first || pop_mark[k]) : !hold_mark[k+1];
    assign take_behind[k] = pop && !arrival_first && !pop_mark[k+1];
    assign take_arrival[k] = pop ? (!arrival_first && pop_mark[k+1] && !pop_mark[k]) : (hold_mark[k+1] && !hold_mark[k]);

    if (!POP_LAST) begin : g_select
      assign store_event[k] = ({32{take_ahead[k]}} & ahead_event) | ({32{take_own[k]}} & held_event[k]) | ({32{take_behind[k]}} & behind_event) | ({32{take_arrival[k]}} & arrival_event);
      assign store_valid[k] = (take_ahead[k] && ahead_valid) || (take_own[k] && held_valid[k]) || (take_behind[k] && behind_valid) || take_arrival[k];
    end
  end

  // Pop-last form: sort the arrival in as if nothing were popped
  // place[k] is set when the arrival goes at or before entry k, and mark[k] is place[k-1]. insert
  // has one entry more than the slot: entry k takes the entry ahead when the place is at or
  // before it, the arrival at the place, and its own value behind the place. A pop removes the
  // first sorted entry, so each held entry then takes insert[k+1], and pop, which the merge
  // choice decides last in the cycle, selects one 2:1 multiplexer per bit instead of entering
  // the selects above. The form costs about a thousand cells for four slots.
  if (POP_LAST) begin : g_pop_last
    logic [DEPTH:0]   place;
    logic [DEPTH+1:0] mark;
    logic [31:0]      insert_event [DEPTH+1];
    logic [DEPTH:0]   insert_valid;

    for (genvar k = 0; k <= DEPTH; k++) begin : g_place
      assign place[k] = arrival_valid && (|goes_before[k:0]);
    end

    assign mark = {place, 1'b0};

    for (genvar k = 0; k <= DEPTH; k++) begin : g_insert
      logic [31:0] ahead_event;
      logic [31:0] own_event;
      logic        ahead_valid;
      logic        own_valid;

      if (k == 0) begin : g_first
        assign ahead_event = '0;
        assign ahead_valid = 1'b0;
      end else begin : g_follow
        assign ahead_event = held_event[k-1];
        assign ahead_valid = held_valid[k-1];
      end

      if (k == DEPTH) begin : g_beyond
        assign own_event = '0;
        assign own_valid = 1'b0;
      end else begin : g_own
        assign own_event = held_event[k];
        assign own_valid = held_valid[k];
      end

      assign insert_event[k] = mark[k] ? ahead_event : (mark[k+1] ? arrival_event : own_event);
      assign insert_valid[k] = mark[k] ? ahead_valid : (mark[k+1] || own_valid);
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_store
      assign store_event[k] = pop ? insert_event[k+1] : insert_event[k];
      assign store_valid[k] = pop ? insert_valid[k+1] : insert_valid[k];
    end
  end

  // Clock the entries and their valid flags only when they change, and during reset
  // The pop-last form also opens the gate in cycles without a change, in which insert holds
  // every entry's own value, so that its enable comes from registers alone: a pop comes only for
  // an occupied slot (merge_choice grants occupied slots alone). The entries reload their own
  // values in a reset cycle without a change, while the valid flags clear.
  if (POP_LAST) begin : g_enable_last
    assign store_enable = arrival_valid || held_valid[0] || !rst_n;
  end else begin : g_enable_first
    assign store_enable = (pop ? !arrival_first : arrival_valid) || !rst_n;
  end

  clock_gate u_store_gate (
    .clk      (clk),
    .enable   (store_enable),
    .scan_en  (scan_en),
    .gated_clk(store_clk)
  );

  // Update the held entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_store
    always_ff @(posedge store_clk) begin
      held_event[k] <= store_event[k];
    end
  end

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= store_valid;
    end
  end

  // Present the head
  assign held_head = held_event[0];
  assign arrival_first = arrival_valid && goes_before[0];
  assign occupied = arrival_valid || held_valid[0];

  // Flag an overflow once reset has acted
  // Credits hold a slot to DEPTH events, the arrival included, from the first reset on. Gate
  // simulation starts from random state, so the check waits for that reset, and synthesis drops
  // the flag with the assertion.
  logic reset_done = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end else begin
      reset_done <= reset_done;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(arrival_valid && held_valid[DEPTH-1]));

endmodule
