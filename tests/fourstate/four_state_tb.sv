// Four-state reset and traffic bench
`timescale 1ns/1ps
module four_state_tb;

  localparam real ROUTER_PERIOD = 8.474;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real RESET_LENGTH = 320.0;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int AHB_TIMEOUT = 200;
  localparam int PORTS = 5;
  localparam int CONTROLS = 21;
  localparam int SHOWN = 8;

  // Clocks, running from power-up
  logic clk_router = 1'b0;
  logic clk_fabric = 1'b0;

  always #(ROUTER_PERIOD / 2.0) clk_router = ~clk_router;

  initial begin
    #3.1;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // Inputs, every one driven from time zero
  logic rst_router_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [PORTS-1:0][31:0] rx_data = '0;
  logic [PORTS-1:0] rx_valid = '0;
  logic [PORTS-1:0] tx_ready = '1;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;

  // Outputs
  wire [PORTS-1:0] rx_ready;
  wire [PORTS-1:0][31:0] tx_data;
  wire [PORTS-1:0] tx_valid;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [8:0] scan_out;

  // A single slave, so HREADY follows HREADYOUT, held at a known level
  assign ahb_hready = (ahb_hreadyout === 1'b1);

  spike_router dut (
    .clk_router    (clk_router),
    .rst_router_n  (rst_router_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .link0_rx_data (rx_data[0]),
    .link0_rx_valid(rx_valid[0]),
    .link0_rx_ready(rx_ready[0]),
    .link0_tx_data (tx_data[0]),
    .link0_tx_valid(tx_valid[0]),
    .link0_tx_ready(tx_ready[0]),
    .link1_rx_data (rx_data[1]),
    .link1_rx_valid(rx_valid[1]),
    .link1_rx_ready(rx_ready[1]),
    .link1_tx_data (tx_data[1]),
    .link1_tx_valid(tx_valid[1]),
    .link1_tx_ready(tx_ready[1]),
    .link2_rx_data (rx_data[2]),
    .link2_rx_valid(rx_valid[2]),
    .link2_rx_ready(rx_ready[2]),
    .link2_tx_data (tx_data[2]),
    .link2_tx_valid(tx_valid[2]),
    .link2_tx_ready(tx_ready[2]),
    .link3_rx_data (rx_data[3]),
    .link3_rx_valid(rx_valid[3]),
    .link3_rx_ready(rx_ready[3]),
    .link3_tx_data (tx_data[3]),
    .link3_tx_valid(tx_valid[3]),
    .link3_tx_ready(tx_ready[3]),
    .local_rx_data (rx_data[4]),
    .local_rx_valid(rx_valid[4]),
    .local_rx_ready(rx_ready[4]),
    .local_tx_data (tx_data[4]),
    .local_tx_valid(tx_valid[4]),
    .local_tx_ready(tx_ready[4]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Control outputs and their names
  wire [CONTROLS-1:0] controls = {scan_out, ahb_hresp, ahb_hreadyout, tx_valid, rx_ready};

  string port_names[PORTS] = '{"link0", "link1", "link2", "link3", "local"};

  function automatic string control_name(input int index);
    if (index < PORTS) return {port_names[index], "_rx_ready"};
    if (index < 2 * PORTS) return {port_names[index - PORTS], "_tx_valid"};
    if (index == 2 * PORTS) return "ahb_hreadyout";
    if (index == 2 * PORTS + 1) return "ahb_hresp";
    return $sformatf("scan_out[%0d]", index - 2 * PORTS - 2);
  endfunction

  // Watch every control output at both clocks' falling edges
  typedef enum int {RESET, CONFIGURE, TRAFFIC, DONE} phase_t;
  phase_t phase = RESET;
  int unknown_samples[4];
  int samples[4];
  int unknown_count[CONTROLS];
  int shown = 0;

  task automatic watch(input string clock);
    if (phase == RESET || phase == DONE) return;
    samples[phase]++;
    if (!$isunknown(controls)) return;
    unknown_samples[phase]++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) unknown_count[index]++;
      if ($isunknown(controls[index]) && shown < SHOWN) begin
        shown++;
        $display("four-state: %s is %b at %.1f ns (%s, %s falling)", control_name(index), controls[index],
          $realtime, phase == CONFIGURE ? "after reset" : "traffic", clock);
      end
    end
  endtask

  always @(negedge clk_router) watch("clk_router");
  always @(negedge clk_fabric) watch("clk_fabric");

  // AHB-Lite transfer, driven and sampled at falling edges
  int ahb_errors = 0;

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic response);
    int waited;
    waited = 0;
    @(negedge clk_fabric);
    while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT) begin
      @(negedge clk_fabric);
      waited++;
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT) begin
      @(negedge clk_fabric);
      waited++;
    end
    rdata = ahb_hrdata;
    response = ahb_hresp;
    if (waited >= AHB_TIMEOUT) begin
      ahb_errors++;
      $display("four-state: AHB transfer to 0x%04h not done in %0d fabric cycles", address, AHB_TIMEOUT);
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic response;
    ahb_transfer(1'b1, address, 3'b010, wdata, rdata, response);
    if (response !== 1'b0) begin
      ahb_errors++;
      $display("four-state: write to 0x%04h answered %b", address, response);
    end
  endtask

  // Write one table entry into both banks' row
  // Both banks are read on every lookup, and an unwritten row of the model reads x where the
  // silicon holds merely unknown bits, so each row used is written in both banks.
  task automatic write_entry(input int table_base, input int index, input logic [4:0] mask,
                             input logic [15:0] target, input logic [7:0] delay);
    for (int bank = 0; bank < 2; bank++) begin
      ahb_write(16'(table_base + 8 * (index + 512 * bank) + 4), 32'd0);
      ahb_write(16'(table_base + 8 * (index + 512 * bank)), {3'd0, delay, mask, target});
    end
  endtask

  // Event with even parity, on a written table row
  logic [PORTS-1:0][14:0] timestamp = '0;

  function automatic logic [31:0] next_event(input int port);
    logic [30:0] body;
    logic [9:0] neuron;
    neuron = 10'(1 + $urandom_range(0, 1) + 512 * $urandom_range(0, 1));
    body = {timestamp[port], 6'(port), neuron};
    return {^body, body};
  endfunction

  // Offer events and take them, at falling edges against the next rising edge
  int accepted[PORTS];
  int issued[PORTS];
  logic [PORTS-1:0] taking = '0;

  always @(negedge clk_router) begin
    if (phase == TRAFFIC) begin
      for (int port = 0; port < PORTS; port++) begin
        if (taking[port]) begin
          accepted[port]++;
          timestamp[port] = timestamp[port] + 15'd1;
        end
        if (taking[port] || !rx_valid[port]) begin
          rx_valid[port] = ($urandom_range(0, 4) != 0);
          rx_data[port] = next_event(port);
        end
        tx_ready[port] = ($urandom_range(0, 3) != 0);
        taking[port] = rx_valid[port] && (rx_ready[port] === 1'b1);
        if (tx_valid[port] === 1'b1 && tx_ready[port]) issued[port]++;
      end
    end
  end

  // Power-up, reset, configuration and traffic
  logic [31:0] rdata;
  logic response;
  int failures = 0;
  int quiet;

  initial begin
    $display("four-state: both resets low for %.0f ns from power-up", RESET_LENGTH);
    #(RESET_LENGTH);
    rst_router_n = 1'b1;
    rst_fabric_n = 1'b1;
    phase = CONFIGURE;

    // Wait for the router domain to show itself out of reset
    $display("four-state: resets released at %.1f ns", $realtime);
    rdata = '0;
    for (int poll = 0; poll < 20 && rdata[0] !== 1'b1; poll++) begin
      ahb_transfer(1'b0, 16'hA100, 3'b010, 32'd0, rdata, response);
    end
    if (rdata[0] !== 1'b1) begin
      ahb_errors++;
      $display("four-state: BLOCK_STATUS never read 1");
    end

    // Fill the local table towards every link, and each link's table towards local and the next link
    $display("four-state: router domain out of reset at %.1f ns, writing tables", $realtime);
    for (int index = 1; index <= 2; index++) begin
      write_entry(16'h0000, index, 5'b01111, 16'(16'h0100 + index), 8'd2);
      for (int link = 0; link < 4; link++) begin
        write_entry(16'h2000 * (link + 1), index, 5'(5'b10000 | (1 << ((link + 1) % 4))), 16'(16'h0200 + index), 8'd1);
      end
    end
    ahb_write(16'hA080, 32'h1F);

    // Offer events on every port, with status reads and one refused access among them
    $display("four-state: ports enabled at %.1f ns, traffic for %0d router cycles", $realtime, TRAFFIC_CYCLES);
    @(negedge clk_router);
    phase = TRAFFIC;
    fork
      begin
        repeat (TRAFFIC_CYCLES) @(negedge clk_router);
      end
      begin
        ahb_transfer(1'b0, 16'hA100, 3'b010, 32'd0, rdata, response);
        ahb_transfer(1'b0, 16'hC020, 3'b010, 32'd0, rdata, response);
        ahb_transfer(1'b0, 16'hC024, 3'b000, 32'd0, rdata, response);
        if (response !== 1'b1) begin
          ahb_errors++;
          $display("four-state: byte read answered %b, not ERROR", response);
        end
      end
    join
    phase = DONE;

    // Report
    $display("four-state: %0d samples after reset, %0d with a control output unknown",
      samples[CONFIGURE], unknown_samples[CONFIGURE]);
    $display("four-state: %0d samples in traffic, %0d with a control output unknown",
      samples[TRAFFIC], unknown_samples[TRAFFIC]);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("four-state: %s unknown in %0d samples", control_name(index), unknown_count[index]);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      $display("four-state: %s accepted %0d events and issued %0d", port_names[port], accepted[port], issued[port]);
    end
    if (samples[CONFIGURE] > 0 && unknown_samples[CONFIGURE] == 0) begin
      $display("four-state: pass after reset");
    end else begin
      $display("four-state: FAIL after reset, a control output is unknown");
      failures++;
    end
    if (samples[TRAFFIC] > 0 && unknown_samples[TRAFFIC] == 0) begin
      $display("four-state: pass traffic");
    end else begin
      $display("four-state: FAIL traffic, a control output is unknown");
      failures++;
    end
    quiet = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (accepted[port] == 0 || issued[port] == 0) quiet++;
    end
    if (quiet == 0 && ahb_errors == 0) begin
      $display("four-state: pass events and AHB");
    end else begin
      $display("four-state: FAIL events and AHB, a port carried no event or an AHB transfer went wrong");
      failures++;
    end
    $display("four-state: bench done, %0d failed", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("four-state: FAIL watchdog, the run did not end");
    $finish;
  end

endmodule
