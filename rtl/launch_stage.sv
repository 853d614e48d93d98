// Launch stage
module launch_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  own_port,
  input  logic [4:0]  enable,
  input  logic [4:0]  dead_mask,
  input  logic        result_valid,
  input  logic        result_parity_ok,
  input  logic        result_double,
  input  logic [14:0] result_timestamp,
  input  logic [5:0]  result_map,
  input  logic [15:0] result_target,
  input  logic [4:0]  result_mask,
  input  logic [7:0]  result_delay,
  input  logic [4:0]  credit_in,
  output logic [31:0] bus_out_data,
  output logic [4:0]  bus_out_valid,
  output logic [2:0]  queue_count,
  output logic        zero_drop,
  output logic [2:0]  disabled_drops
);

  localparam int DEPTH = router_pkg::MERGE_DEPTH;
  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  logic        routable;
  logic        steer;
  logic [4:0]  steered_mask;
  logic [4:0]  formed_mask;
  logic        formed_valid;
  logic [14:0] launch_timestamp;
  logic [31:0] formed_word;
  logic [36:0] queue_head;
  logic        queue_empty;
  logic        candidate_valid;
  logic [4:0]  candidate_mask;
  logic [31:0] candidate_word;
  logic [4:0]  live_mask;
  logic [4:0]  disabled_mask;
  logic [4:0]  has_credit;
  logic        blocked;
  logic        go;
  logic        push;
  logic        pop;
  logic        launch;
  logic        data_clk;
  logic        credit_change;
  logic        credit_clk;
  logic [4:0]  credit_returned;
  logic [4:0][CREDIT_BITS-1:0] credits;

  // Steer around dead destinations and drop the U-turn copy
  assign routable = result_valid && result_parity_ok && !result_double;
  assign steer = result_map[5] && ((result_mask & dead_mask) != 5'd0);
  assign steered_mask = steer ? ((result_mask & ~dead_mask) | result_map[4:0]) : result_mask;
  assign formed_mask = steered_mask & ~own_port;
  assign formed_valid = routable && (formed_mask != 5'd0);
  assign zero_drop = routable && (formed_mask == 5'd0);

  // Rewrite the event with the delayed timestamp and new parity
  assign launch_timestamp = result_timestamp + 15'(result_delay);
  assign formed_word = router_pkg::with_parity({launch_timestamp, result_target});

  // Take the queue head first, else bypass the queue
  assign candidate_valid = !queue_empty || formed_valid;
  assign candidate_mask = queue_empty ? formed_mask : queue_head[36:32];
  assign candidate_word = queue_empty ? formed_word : queue_head[31:0];

  // Clear disabled destinations and wait for a credit at every other one
  assign live_mask = candidate_mask & enable;
  assign disabled_mask = candidate_mask & ~enable;

  for (genvar j = 0; j < 5; j++) begin : g_has_credit
    assign has_credit[j] = (credits[j] != '0);
  end

  assign blocked = ((live_mask & ~has_credit) != 5'd0);
  assign go = candidate_valid && !blocked;
  assign launch = go && (live_mask != 5'd0);

  // Count the copies dropped for disabled destinations
  assign disabled_drops = go ? (3'(disabled_mask[0]) + 3'(disabled_mask[1]) + 3'(disabled_mask[2]) + 3'(disabled_mask[3]) + 3'(disabled_mask[4])) : 3'd0;

  // Queue the formed event unless it launches through the bypass
  assign pop = go && !queue_empty;
  assign push = formed_valid && !(go && queue_empty);

  launch_queue #(
    .WIDTH(37),
    .DEPTH(4)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (push),
    .push_data({formed_mask, formed_word}),
    .pop      (pop),
    .head_data(queue_head),
    .empty    (queue_empty),
    .count    (queue_count)
  );

  // Register the launch onto the event bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_out_valid <= 5'd0;
    end else begin
      bus_out_valid <= go ? live_mask : 5'd0;
    end
  end

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (launch),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    bus_out_data <= candidate_word;
  end

  // Count credits per destination
  // A launch reads the count from before this cycle, and a returned credit serves the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_returned <= 5'd0;
    end else begin
      credit_returned <= credit_in;
    end
  end

  // Gate the credit counters, and run them during reset as config_register does
  // One gate serves all five counters, so a counter whose terms are both zero reloads its count.
  assign credit_change = launch || (credit_returned != 5'd0) || !rst_n;

  clock_gate u_credit_gate (
    .clk      (clk),
    .enable   (credit_change),
    .scan_en  (scan_en),
    .gated_clk(credit_clk)
  );

  for (genvar j = 0; j < 5; j++) begin : g_credit
    always_ff @(posedge credit_clk or negedge rst_n) begin
      if (!rst_n) begin
        credits[j] <= CREDIT_BITS'(DEPTH);
      end else begin
        credits[j] <= credits[j] + CREDIT_BITS'(credit_returned[j]) - CREDIT_BITS'(go && live_mask[j]);
      end
    end
  end

endmodule
