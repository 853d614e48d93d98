// Lookup path
module lookup_path #(
  parameter bit HAS_MAP = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  own_port,
  input  logic [4:0]  port_enable,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  output logic        rx_ready,
  output logic [31:0] bus_out_data,
  output logic [4:0]  bus_out_valid,
  input  logic [4:0]  credit_in,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [7:0]  wait_bound,
  output logic [3:0]  source_mask,
  input  logic [5:0]  drained
);

  logic [4:0]  enabled;
  logic        own_enabled;
  logic [31:0] head_data;
  logic        head_valid;
  logic        issue;
  logic        access_pending;
  logic [1:0]  in_flight;
  logic [2:0]  queue_count;
  logic [5:0]  lookup_map;
  logic        result_valid;
  logic        result_parity_ok;
  logic        result_single;
  logic        result_double;
  logic [9:0]  result_index;
  logic [14:0] result_timestamp;
  logic [5:0]  result_map;
  logic [15:0] result_target;
  logic [4:0]  result_mask;
  logic [7:0]  result_delay;
  logic        zero_drop;
  logic [2:0]  disabled_drops;
  logic        raw;
  logic [4:0]  dead_mask;
  logic        request;
  logic        request_clk;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        table_request;
  logic        register_request;
  logic        table_done;
  logic [31:0] table_rdata;
  logic [31:0] register_rdata;
  logic        response;
  logic        response_clk;

  // Register the port enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 5'd0;
    end else begin
      enabled <= port_enable;
    end
  end

  assign own_enabled = ((enabled & own_port) != 5'd0);

  // Receive at E0
  receive_skid u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (own_enabled),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .head_data (head_data),
    .head_valid(head_valid),
    .head_take (issue)
  );

  // Issue a lookup only when the launch queue can hold every lookup in flight
  assign issue = head_valid && !access_pending && ((3'(in_flight) + queue_count) < 3'd4);

  // Read, select and correct the entry from E1 to E3
  lookup_table u_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .issue           (issue),
    .issue_event     (head_data),
    .issue_map       (lookup_map),
    .access_pending  (access_pending),
    .in_flight       (in_flight),
    .result_valid    (result_valid),
    .result_parity_ok(result_parity_ok),
    .result_single   (result_single),
    .result_double   (result_double),
    .result_index    (result_index),
    .result_timestamp(result_timestamp),
    .result_map      (result_map),
    .result_target   (result_target),
    .result_mask     (result_mask),
    .result_delay    (result_delay),
    .table_request   (table_request),
    .table_write     (request_write),
    .table_index     (request_addr[10:1]),
    .table_upper     (request_addr[0]),
    .table_wdata     (request_wdata),
    .raw             (raw),
    .table_done      (table_done),
    .table_rdata     (table_rdata)
  );

  // Form the copies and launch them at E4
  launch_stage u_launch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .own_port        (own_port),
    .enable          (enabled),
    .dead_mask       (dead_mask),
    .result_valid    (result_valid),
    .result_parity_ok(result_parity_ok),
    .result_double   (result_double),
    .result_timestamp(result_timestamp),
    .result_map      (result_map),
    .result_target   (result_target),
    .result_mask     (result_mask),
    .result_delay    (result_delay),
    .credit_in       (credit_in),
    .bus_out_data    (bus_out_data),
    .bus_out_valid   (bus_out_valid),
    .queue_count     (queue_count),
    .zero_drop       (zero_drop),
    .disabled_drops  (disabled_drops)
  );

  // Register the configuration request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  clock_gate u_request_gate (
    .clk      (clk),
    .enable   (cfg_req),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // Send the request to the table or to the register window
  assign table_request = request && request_addr[11];
  assign register_request = request && !request_addr[11];

  port_registers #(
    .HAS_MAP(HAS_MAP)
  ) u_registers (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request       (register_request),
    .write         (request_write),
    .offset        (request_addr[7:0]),
    .wdata         (request_wdata[7:0]),
    .rdata         (register_rdata),
    .raw           (raw),
    .wait_bound    (wait_bound),
    .source_mask   (source_mask),
    .dead_mask     (dead_mask),
    .lookup_reticle(head_data[15:10]),
    .lookup_map    (lookup_map),
    .parity_error  (result_valid && !result_parity_ok),
    .single_error  (result_valid && result_parity_ok && result_single),
    .double_error  (result_valid && result_parity_ok && result_double),
    .double_index  (result_index),
    .zero_drop     (zero_drop),
    .disabled_drops(disabled_drops),
    .drained       (drained)
  );

  // Register the answer
  assign response = table_done || register_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= response;
    end
  end

  clock_gate u_response_gate (
    .clk      (clk),
    .enable   (response),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    cfg_rdata <= table_done ? table_rdata : register_rdata;
  end

endmodule
