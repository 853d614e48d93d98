// Port registers
module port_registers #(
  parameter bit HAS_MAP = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  offset,
  input  logic [7:0]  wdata,
  output logic [31:0] rdata,
  output logic        raw,
  output logic [7:0]  wait_bound,
  output logic [3:0]  source_mask,
  output logic [4:0]  dead_mask,
  input  logic [5:0]  lookup_reticle,
  output logic [5:0]  lookup_map,
  input  logic        parity_error,
  input  logic        single_error,
  input  logic        double_error,
  input  logic [9:0]  double_index,
  input  logic        zero_drop,
  input  logic [2:0]  disabled_drops,
  input  logic [5:0]  drained
);

  // Word offsets
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] WAIT_BOUND = 8'h01;
  localparam logic [7:0] SOURCE_MASK = 8'h02;
  localparam logic [7:0] DEAD_MASK = 8'h03;
  localparam logic [7:0] ECC_STATUS = 8'h04;
  localparam logic [7:0] PARITY_ERRORS = 8'h08;
  localparam logic [7:0] SINGLE_ERRORS = 8'h09;
  localparam logic [7:0] DOUBLE_ERRORS = 8'h0A;
  localparam logic [7:0] DISABLED_DROPS = 8'h0B;
  localparam logic [7:0] ZERO_MASK_DROPS = 8'h0C;
  localparam logic [7:0] DRAINED = 8'h0D;

  logic        write_request;
  logic        map_select;
  logic [5:0]  map_entry;
  logic        status_clk;
  logic        status_seen;
  logic [9:0]  status_index;
  logic        status_clear;
  logic [15:0] parity_count;
  logic [15:0] single_count;
  logic [15:0] double_count;
  logic [15:0] disabled_count;
  logic [15:0] zero_count;
  logic [15:0] drained_count;
  logic [2:0]  drained_amount;
  logic        parity_event;
  logic        single_event;
  logic        double_event;
  logic [9:0]  double_event_index;
  logic        zero_event;
  logic [2:0]  disabled_event;
  logic [2:0]  drained_event;

  assign write_request = request && write;
  assign map_select = (offset[7:6] == 2'b01);

  // Control and merge settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw <= 1'b0;
    end else if (write_request && (offset == CONTROL)) begin
      raw <= wdata[0];
    end
  end

  config_register #(
    .WIDTH(8)
  ) u_wait_bound (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (write_request && (offset == WAIT_BOUND)),
    .data   (wdata[7:0]),
    .value  (wait_bound)
  );

  config_register #(
    .WIDTH(4)
  ) u_source_mask (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (write_request && (offset == SOURCE_MASK)),
    .data   (wdata[3:0]),
    .value  (source_mask)
  );

  // Dead mask and map, link ports only
  if (HAS_MAP) begin : g_map
    config_register #(
      .WIDTH(5)
    ) u_dead_mask (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (write_request && (offset == DEAD_MASK)),
      .data   (wdata[4:0]),
      .value  (dead_mask)
    );

    reticle_map u_map (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write         (write_request && map_select),
      .write_index   (offset[5:0]),
      .write_data    (wdata[5:0]),
      .lookup_reticle(lookup_reticle),
      .lookup_entry  (lookup_map),
      .read_index    (offset[5:0]),
      .read_entry    (map_entry)
    );
  end else begin : g_no_map
    assign dead_mask = 5'd0;
    assign lookup_map = 6'd0;
    assign map_entry = 6'd0;
  end

  // Register the events before counting them
  // This keeps the launch stage's mask logic out of the 16-bit adders.
  assign drained_amount = 3'(drained[0]) + 3'(drained[1]) + 3'(drained[2]) + 3'(drained[3]) + 3'(drained[4]) + 3'(drained[5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_event <= 1'b0;
      single_event <= 1'b0;
      double_event <= 1'b0;
      zero_event <= 1'b0;
      disabled_event <= 3'd0;
      drained_event <= 3'd0;
    end else begin
      parity_event <= parity_error;
      single_event <= single_error;
      double_event <= double_error;
      zero_event <= zero_drop;
      disabled_event <= disabled_drops;
      drained_event <= drained_amount;
    end
  end

  always_ff @(posedge clk) begin
    double_event_index <= double_index;
  end

  // Hold the index of the first double error
  assign status_clear = write_request && (offset == ECC_STATUS);

  // Run the clock during reset, as config_register does
  clock_gate u_status_gate (
    .clk      (clk),
    .enable   (status_clear || (double_event && !status_seen) || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seen <= 1'b0;
      status_index <= 10'd0;
    end else if (status_clear) begin
      status_seen <= 1'b0;
      status_index <= 10'd0;
    end else begin
      status_seen <= 1'b1;
      status_index <= double_event_index;
    end
  end

  // Count errors, drops and drained events
  event_counter u_parity_errors (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .clear  (write_request && (offset == PARITY_ERRORS)),
    .amount (3'(parity_event)),
    .count  (parity_count)
  );

  event_counter u_single_errors (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .clear  (write_request && (offset == SINGLE_ERRORS)),
    .amount (3'(single_event)),
    .count  (single_count)
  );

  event_counter u_double_errors (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .clear  (write_request && (offset == DOUBLE_ERRORS)),
    .amount (3'(double_event)),
    .count  (double_count)
  );

  event_counter u_disabled_drops (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .clear  (write_request && (offset == DISABLED_DROPS)),
    .amount (disabled_event),
    .count  (disabled_count)
  );

  event_counter u_zero_mask_drops (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .clear  (write_request && (offset == ZERO_MASK_DROPS)),
    .amount (3'(zero_event)),
    .count  (zero_count)
  );

  event_counter u_drained (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .clear  (write_request && (offset == DRAINED)),
    .amount (drained_event),
    .count  (drained_count)
  );

  // Read back
  always_comb begin
    rdata = 32'd0;
    if (map_select) begin
      rdata = {26'd0, map_entry};
    end else begin
      case (offset)
        CONTROL:         rdata = {31'd0, raw};
        WAIT_BOUND:      rdata = {24'd0, wait_bound};
        SOURCE_MASK:     rdata = {28'd0, source_mask};
        DEAD_MASK:       rdata = {27'd0, dead_mask};
        ECC_STATUS:      rdata = {15'd0, status_seen, 6'd0, status_index};
        PARITY_ERRORS:   rdata = {16'd0, parity_count};
        SINGLE_ERRORS:   rdata = {16'd0, single_count};
        DOUBLE_ERRORS:   rdata = {16'd0, double_count};
        DISABLED_DROPS:  rdata = {16'd0, disabled_count};
        ZERO_MASK_DROPS: rdata = {16'd0, zero_count};
        DRAINED:         rdata = {16'd0, drained_count};
        default:         rdata = 32'd0;
      endcase
    end
  end

endmodule
