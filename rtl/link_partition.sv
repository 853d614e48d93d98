// Link partition
module link_partition (
  input  logic         clk_router,
  input  logic         rst_router_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [1:0]   partition_index,
  input  logic [4:0]   port_enable,
  input  logic [31:0]  link_rx_data,
  input  logic         link_rx_valid,
  output logic         link_rx_ready,
  output logic [31:0]  link_tx_data,
  output logic         link_tx_valid,
  input  logic         link_tx_ready,
  output logic [31:0]  bus_out_data,
  output logic [4:0]   bus_out_valid,
  input  logic [127:0] bus_in_data,
  input  logic [3:0]   bus_in_valid,
  output logic [3:0]   credit_out,
  input  logic [4:0]   credit_in,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  logic       rst_n;
  logic [4:0] own_port;
  logic [7:0] wait_bound;
  logic [3:0] source_mask;
  logic [5:0] drained;

  // Retime the reset, bypassed in test mode
  reset_retime #(
    .STAGES(1)
  ) u_reset_retime (
    .clk         (clk_router),
    .rst_in_n    (rst_router_n),
    .rst_bypass_n(rst_router_n),
    .test_mode   (test_mode),
    .rst_out_n   (rst_n)
  );

  // Name this link's own port
  assign own_port = 5'(1) << partition_index;

  // Lookup and launch
  lookup_path #(
    .HAS_MAP(1'b1)
  ) u_lookup (
    .clk          (clk_router),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .own_port     (own_port),
    .port_enable  (port_enable),
    .rx_data      (link_rx_data),
    .rx_valid     (link_rx_valid),
    .rx_ready     (link_rx_ready),
    .bus_out_data (bus_out_data),
    .bus_out_valid(bus_out_valid),
    .credit_in    (credit_in),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .wait_bound   (wait_bound),
    .source_mask  (source_mask),
    .drained      (drained)
  );

  // Merge the four sources onto the link output
  output_merge u_merge (
    .clk        (clk_router),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     ((port_enable & own_port) != 5'd0),
    .wait_bound (wait_bound),
    .source_mask(source_mask),
    .in_data    (bus_in_data),
    .in_valid   (bus_in_valid),
    .credit     (credit_out),
    .drained    (drained),
    .tx_data    (link_tx_data),
    .tx_valid   (link_tx_valid),
    .tx_ready   (link_tx_ready)
  );

  // Leave the chains open until scan insertion
  assign scan_out = 8'd0;

endmodule
