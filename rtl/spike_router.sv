// Spike router
module spike_router (
  input  logic        clk_router,
  input  logic        rst_router_n,
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic [31:0] link0_rx_data,
  input  logic        link0_rx_valid,
  output logic        link0_rx_ready,
  output logic [31:0] link0_tx_data,
  output logic        link0_tx_valid,
  input  logic        link0_tx_ready,
  input  logic [31:0] link1_rx_data,
  input  logic        link1_rx_valid,
  output logic        link1_rx_ready,
  output logic [31:0] link1_tx_data,
  output logic        link1_tx_valid,
  input  logic        link1_tx_ready,
  input  logic [31:0] link2_rx_data,
  input  logic        link2_rx_valid,
  output logic        link2_rx_ready,
  output logic [31:0] link2_tx_data,
  output logic        link2_tx_valid,
  input  logic        link2_tx_ready,
  input  logic [31:0] link3_rx_data,
  input  logic        link3_rx_valid,
  output logic        link3_rx_ready,
  output logic [31:0] link3_tx_data,
  output logic        link3_tx_valid,
  input  logic        link3_tx_ready,
  input  logic [31:0] local_rx_data,
  input  logic        local_rx_valid,
  output logic        local_rx_ready,
  output logic [31:0] local_tx_data,
  output logic        local_tx_valid,
  input  logic        local_tx_ready,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Find the slot of a destination that carries a source
  // A link merge holds the other links in increasing order and then local.
  function automatic int slot_of(input int destination, input int source);
    if (destination == router_pkg::LOCAL_PORT) begin
      return source;
    end
    if (source == router_pkg::LOCAL_PORT) begin
      return 3;
    end
    return (source < destination) ? source : source - 1;
  endfunction

  logic              rst_router_sync_n;
  logic              rst_partition_n;
  logic              rst_n;
  logic [3:0][31:0]  link_rx_data;
  logic [3:0]        link_rx_valid;
  logic [3:0]        link_rx_ready;
  logic [3:0][31:0]  link_tx_data;
  logic [3:0]        link_tx_valid;
  logic [3:0]        link_tx_ready;
  logic [4:0][31:0]  source_data;
  logic [4:0][4:0]   source_valid;
  logic [4:0][4:0]   source_credit;
  logic [4:0][4:0]   credit_return;
  logic [3:0][3:0][31:0] spine_bus_data;
  logic [3:0][3:0]   spine_bus_valid;
  logic [3:0][127:0] link_bus_in_data;
  logic [3:0][3:0]   link_bus_in_valid;
  logic [3:0][3:0]   link_credit_out;
  logic [3:0][31:0]  local_in_data;
  logic [3:0]        local_in_valid;
  logic [3:0]        local_credit_out;
  logic [5:0]        local_drained;
  logic [7:0]        local_wait_bound;
  logic [3:0]        local_source_mask;
  logic [4:0][7:0]   chain;
  logic [4:0]        port_enable;
  logic [4:0]        spine_port_enable;
  logic [3:0]        partition_cfg_req;
  logic [3:0]        partition_cfg_write;
  logic [3:0][11:0]  partition_cfg_addr;
  logic [3:0][31:0]  partition_cfg_wdata;
  logic [3:0]        partition_cfg_ack;
  logic [3:0][31:0]  partition_cfg_rdata;
  logic [4:0]        cfg_req;
  logic              cfg_write;
  logic [11:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [4:0]        cfg_ack;
  logic [4:0][31:0]  cfg_rdata;
  logic              router_ready;
  logic              request;
  logic [13:0]       request_address;
  logic              request_write;
  logic [31:0]       request_wdata;
  logic              acknowledge;
  logic [31:0]       acknowledge_rdata;
  logic              start;
  logic              done;
  logic [31:0]       done_rdata;

  // Synchronize the router reset once, then retime it to the partitions and to the top
  // Both paths pass two retiming registers, so every level leaves reset in the same cycle.
  reset_synchronizer u_router_reset_sync (
    .clk      (clk_router),
    .rst_in_n (rst_router_n),
    .test_mode(test_mode),
    .rst_out_n(rst_router_sync_n)
  );

  reset_retime #(
    .STAGES(1)
  ) u_partition_reset (
    .clk         (clk_router),
    .rst_in_n    (rst_router_sync_n),
    .rst_bypass_n(rst_router_n),
    .test_mode   (test_mode),
    .rst_out_n   (rst_partition_n)
  );

  reset_retime #(
    .STAGES(1)
  ) u_top_reset (
    .clk         (clk_router),
    .rst_in_n    (rst_partition_n),
    .rst_bypass_n(rst_router_n),
    .test_mode   (test_mode),
    .rst_out_n   (rst_n)
  );

  // Gather the link ports
  assign link_rx_data[0] = link0_rx_data;
  assign link_rx_valid[0] = link0_rx_valid;
  assign link0_rx_ready = link_rx_ready[0];
  assign link0_tx_data = link_tx_data[0];
  assign link0_tx_valid = link_tx_valid[0];
  assign link_tx_ready[0] = link0_tx_ready;
  assign link_rx_data[1] = link1_rx_data;
  assign link_rx_valid[1] = link1_rx_valid;
  assign link1_rx_ready = link_rx_ready[1];
  assign link1_tx_data = link_tx_data[1];
  assign link1_tx_valid = link_tx_valid[1];
  assign link_tx_ready[1] = link1_tx_ready;
  assign link_rx_data[2] = link2_rx_data;
  assign link_rx_valid[2] = link2_rx_valid;
  assign link2_rx_ready = link_rx_ready[2];
  assign link2_tx_data = link_tx_data[2];
  assign link2_tx_valid = link_tx_valid[2];
  assign link_tx_ready[2] = link2_tx_ready;
  assign link_rx_data[3] = link3_rx_data;
  assign link_rx_valid[3] = link3_rx_valid;
  assign link3_rx_ready = link_rx_ready[3];
  assign link3_tx_data = link_tx_data[3];
  assign link3_tx_valid = link_tx_valid[3];
  assign link_tx_ready[3] = link3_tx_ready;

  // Link partitions
  link_partition u_link0 (
    .clk_router     (clk_router),
    .rst_router_n   (rst_partition_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (chain[0]),
    .scan_out       (chain[1]),
    .partition_index(2'd0),
    .port_enable    (spine_port_enable),
    .link_rx_data   (link_rx_data[0]),
    .link_rx_valid  (link_rx_valid[0]),
    .link_rx_ready  (link_rx_ready[0]),
    .link_tx_data   (link_tx_data[0]),
    .link_tx_valid  (link_tx_valid[0]),
    .link_tx_ready  (link_tx_ready[0]),
    .bus_out_data   (source_data[0]),
    .bus_out_valid  (source_valid[0]),
    .bus_in_data    (link_bus_in_data[0]),
    .bus_in_valid   (link_bus_in_valid[0]),
    .credit_out     (link_credit_out[0]),
    .credit_in      (source_credit[0]),
    .cfg_req        (partition_cfg_req[0]),
    .cfg_write      (partition_cfg_write[0]),
    .cfg_addr       (partition_cfg_addr[0]),
    .cfg_wdata      (partition_cfg_wdata[0]),
    .cfg_ack        (partition_cfg_ack[0]),
    .cfg_rdata      (partition_cfg_rdata[0])
  );
  link_partition u_link1 (
    .clk_router     (clk_router),
    .rst_router_n   (rst_partition_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (chain[1]),
    .scan_out       (chain[2]),
    .partition_index(2'd1),
    .port_enable    (spine_port_enable),
    .link_rx_data   (link_rx_data[1]),
    .link_rx_valid  (link_rx_valid[1]),
    .link_rx_ready  (link_rx_ready[1]),
    .link_tx_data   (link_tx_data[1]),
    .link_tx_valid  (link_tx_valid[1]),
    .link_tx_ready  (link_tx_ready[1]),
    .bus_out_data   (source_data[1]),
    .bus_out_valid  (source_valid[1]),
    .bus_in_data    (link_bus_in_data[1]),
    .bus_in_valid   (link_bus_in_valid[1]),
    .credit_out     (link_credit_out[1]),
    .credit_in      (source_credit[1]),
    .cfg_req        (partition_cfg_req[1]),
    .cfg_write      (partition_cfg_write[1]),
    .cfg_addr       (partition_cfg_addr[1]),
    .cfg_wdata      (partition_cfg_wdata[1]),
    .cfg_ack        (partition_cfg_ack[1]),
    .cfg_rdata      (partition_cfg_rdata[1])
  );
  link_partition u_link2 (
    .clk_router     (clk_router),
    .rst_router_n   (rst_partition_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (chain[2]),
    .scan_out       (chain[3]),
    .partition_index(2'd2),
    .port_enable    (spine_port_enable),
    .link_rx_data   (link_rx_data[2]),
    .link_rx_valid  (link_rx_valid[2]),
    .link_rx_ready  (link_rx_ready[2]),
    .link_tx_data   (link_tx_data[2]),
    .link_tx_valid  (link_tx_valid[2]),
    .link_tx_ready  (link_tx_ready[2]),
    .bus_out_data   (source_data[2]),
    .bus_out_valid  (source_valid[2]),
    .bus_in_data    (link_bus_in_data[2]),
    .bus_in_valid   (link_bus_in_valid[2]),
    .credit_out     (link_credit_out[2]),
    .credit_in      (source_credit[2]),
    .cfg_req        (partition_cfg_req[2]),
    .cfg_write      (partition_cfg_write[2]),
    .cfg_addr       (partition_cfg_addr[2]),
    .cfg_wdata      (partition_cfg_wdata[2]),
    .cfg_ack        (partition_cfg_ack[2]),
    .cfg_rdata      (partition_cfg_rdata[2])
  );
  link_partition u_link3 (
    .clk_router     (clk_router),
    .rst_router_n   (rst_partition_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (chain[3]),
    .scan_out       (chain[4]),
    .partition_index(2'd3),
    .port_enable    (spine_port_enable),
    .link_rx_data   (link_rx_data[3]),
    .link_rx_valid  (link_rx_valid[3]),
    .link_rx_ready  (link_rx_ready[3]),
    .link_tx_data   (link_tx_data[3]),
    .link_tx_valid  (link_tx_valid[3]),
    .link_tx_ready  (link_tx_ready[3]),
    .bus_out_data   (source_data[3]),
    .bus_out_valid  (source_valid[3]),
    .bus_in_data    (link_bus_in_data[3]),
    .bus_in_valid   (link_bus_in_valid[3]),
    .credit_out     (link_credit_out[3]),
    .credit_in      (source_credit[3]),
    .cfg_req        (partition_cfg_req[3]),
    .cfg_write      (partition_cfg_write[3]),
    .cfg_addr       (partition_cfg_addr[3]),
    .cfg_wdata      (partition_cfg_wdata[3]),
    .cfg_ack        (partition_cfg_ack[3]),
    .cfg_rdata      (partition_cfg_rdata[3])
  );

  // Local lookup, without a map
  lookup_path #(
    .HAS_MAP(1'b0)
  ) u_local_lookup (
    .clk          (clk_router),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .own_port     (5'b10000),
    .port_enable  (spine_port_enable),
    .rx_data      (local_rx_data),
    .rx_valid     (local_rx_valid),
    .rx_ready     (local_rx_ready),
    .bus_out_data (source_data[router_pkg::LOCAL_PORT]),
    .bus_out_valid(source_valid[router_pkg::LOCAL_PORT]),
    .credit_in    (source_credit[router_pkg::LOCAL_PORT]),
    .cfg_req      (cfg_req[router_pkg::LOCAL_PORT]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[router_pkg::LOCAL_PORT]),
    .cfg_rdata    (cfg_rdata[router_pkg::LOCAL_PORT]),
    .wait_bound   (local_wait_bound),
    .source_mask  (local_source_mask),
    .drained      (local_drained)
  );

  // Local merge, with slots link0 to link3
  // Its slots spread over 1,200 um of the top, so they take the pop-last form, in which the pop
  // decision selects one multiplexer per bit; the partitions' merges keep the smaller form.
  output_merge #(
    .POP_LAST(1'b1)
  ) u_local_merge (
    .clk        (clk_router),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (spine_port_enable[router_pkg::LOCAL_PORT]),
    .wait_bound (local_wait_bound),
    .source_mask(local_source_mask),
    .in_data    (local_in_data),
    .in_valid   (local_in_valid),
    .credit     (local_credit_out),
    .drained    (local_drained),
    .tx_data    (local_tx_data),
    .tx_valid   (local_tx_valid),
    .tx_ready   (local_tx_ready)
  );

  // Gather every source's events and credits for each destination partition
  for (genvar j = 0; j < 4; j++) begin : g_link_slot
    for (genvar i = 0; i < 5; i++) begin : g_source
      if (i != j) begin : g_wire
        localparam int SLOT = slot_of(j, i);
        assign spine_bus_data[j][SLOT] = source_data[i];
        assign spine_bus_valid[j][SLOT] = source_valid[i][j];
        assign credit_return[i][j] = link_credit_out[j][SLOT];
      end else begin : g_own
        assign credit_return[i][j] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_local_slot
    assign local_in_data[i] = source_data[i];
    assign local_in_valid[i] = source_valid[i][router_pkg::LOCAL_PORT];
    assign credit_return[i][router_pkg::LOCAL_PORT] = local_credit_out[i];
  end

  assign credit_return[router_pkg::LOCAL_PORT][router_pkg::LOCAL_PORT] = 1'b0;

  // Register buses, credits and configuration once in the spine, above each partition
  spine_stage u_spine0 (
    .clk                  (clk_router),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .bus_data             (spine_bus_data[0]),
    .bus_valid            (spine_bus_valid[0]),
    .bus_in_data          (link_bus_in_data[0]),
    .bus_in_valid         (link_bus_in_valid[0]),
    .credit               (credit_return[0]),
    .credit_in            (source_credit[0]),
    .cfg_req              (cfg_req[0]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .partition_cfg_req    (partition_cfg_req[0]),
    .partition_cfg_write  (partition_cfg_write[0]),
    .partition_cfg_addr   (partition_cfg_addr[0]),
    .partition_cfg_wdata  (partition_cfg_wdata[0]),
    .partition_cfg_ack    (partition_cfg_ack[0]),
    .partition_cfg_rdata  (partition_cfg_rdata[0]),
    .cfg_ack              (cfg_ack[0]),
    .cfg_rdata            (cfg_rdata[0])
  );

  spine_stage u_spine1 (
    .clk                  (clk_router),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .bus_data             (spine_bus_data[1]),
    .bus_valid            (spine_bus_valid[1]),
    .bus_in_data          (link_bus_in_data[1]),
    .bus_in_valid         (link_bus_in_valid[1]),
    .credit               (credit_return[1]),
    .credit_in            (source_credit[1]),
    .cfg_req              (cfg_req[1]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .partition_cfg_req    (partition_cfg_req[1]),
    .partition_cfg_write  (partition_cfg_write[1]),
    .partition_cfg_addr   (partition_cfg_addr[1]),
    .partition_cfg_wdata  (partition_cfg_wdata[1]),
    .partition_cfg_ack    (partition_cfg_ack[1]),
    .partition_cfg_rdata  (partition_cfg_rdata[1]),
    .cfg_ack              (cfg_ack[1]),
    .cfg_rdata            (cfg_rdata[1])
  );

  spine_stage u_spine2 (
    .clk                  (clk_router),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .bus_data             (spine_bus_data[2]),
    .bus_valid            (spine_bus_valid[2]),
    .bus_in_data          (link_bus_in_data[2]),
    .bus_in_valid         (link_bus_in_valid[2]),
    .credit               (credit_return[2]),
    .credit_in            (source_credit[2]),
    .cfg_req              (cfg_req[2]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .partition_cfg_req    (partition_cfg_req[2]),
    .partition_cfg_write  (partition_cfg_write[2]),
    .partition_cfg_addr   (partition_cfg_addr[2]),
    .partition_cfg_wdata  (partition_cfg_wdata[2]),
    .partition_cfg_ack    (partition_cfg_ack[2]),
    .partition_cfg_rdata  (partition_cfg_rdata[2]),
    .cfg_ack              (cfg_ack[2]),
    .cfg_rdata            (cfg_rdata[2])
  );

  spine_stage u_spine3 (
    .clk                  (clk_router),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .bus_data             (spine_bus_data[3]),
    .bus_valid            (spine_bus_valid[3]),
    .bus_in_data          (link_bus_in_data[3]),
    .bus_in_valid         (link_bus_in_valid[3]),
    .credit               (credit_return[3]),
    .credit_in            (source_credit[3]),
    .cfg_req              (cfg_req[3]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .partition_cfg_req    (partition_cfg_req[3]),
    .partition_cfg_write  (partition_cfg_write[3]),
    .partition_cfg_addr   (partition_cfg_addr[3]),
    .partition_cfg_wdata  (partition_cfg_wdata[3]),
    .partition_cfg_ack    (partition_cfg_ack[3]),
    .partition_cfg_rdata  (partition_cfg_rdata[3]),
    .cfg_ack              (cfg_ack[3]),
    .cfg_rdata            (cfg_rdata[3])
  );

  // Register the local port's credits, and the port enables once for every port
  // Every port then takes a PORT_ENABLE write in the same cycle.
  always_ff @(posedge clk_router or negedge rst_n) begin
    if (!rst_n) begin
      source_credit[router_pkg::LOCAL_PORT] <= '0;
      spine_port_enable <= '0;
    end else begin
      source_credit[router_pkg::LOCAL_PORT] <= credit_return[router_pkg::LOCAL_PORT];
      spine_port_enable <= port_enable;
    end
  end

  // AHB-Lite slave on the fabric clock
  ahb_slave u_ahb (
    .clk          (clk_fabric),
    .rst_n        (rst_fabric_n),
    .scan_en      (scan_en),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .router_ready (router_ready),
    .request      (request),
    .address      (request_address),
    .write        (request_write),
    .wdata        (request_wdata),
    .acknowledge  (acknowledge),
    .rdata        (acknowledge_rdata)
  );

  // Router side of the crossing
  config_crossing u_crossing (
    .clk         (clk_router),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .router_ready(router_ready),
    .request     (request),
    .acknowledge (acknowledge),
    .rdata       (acknowledge_rdata),
    .start       (start),
    .done        (done),
    .done_rdata  (done_rdata)
  );

  // Configuration bus to the local port and the partitions
  config_bus u_config_bus (
    .clk        (clk_router),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .address    (request_address),
    .write      (request_write),
    .wdata      (request_wdata),
    .done       (done),
    .done_rdata (done_rdata),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .port_enable(port_enable)
  );

  // Chain the partitions' scan segments in order, open until scan insertion
  assign chain[0] = scan_in[7:0];
  assign scan_out = {1'b0, chain[4]};

endmodule
