// Configuration bus
module config_bus (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start,
  input  logic [13:0]     address,
  input  logic            write,
  input  logic [31:0]     wdata,
  output logic            done,
  output logic [31:0]     done_rdata,
  output logic [4:0]      cfg_req,
  output logic            cfg_write,
  output logic [11:0]     cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [4:0]      cfg_ack,
  input  logic [4:0][31:0] cfg_rdata,
  output logic [4:0]      port_enable
);

  logic        table_hit;
  logic        local_hit;
  logic        link_hit;
  logic        enable_hit;
  logic [4:0]  target_next;
  logic [11:0] addr_next;
  logic        start_clk;
  logic [4:0]  target;
  logic        local_done;
  logic        enable_selected;
  logic [31:0] target_rdata;

  // Decode the word address into a port and its own address
  // A table word keeps its entry index and upper-word bit, and a register window keeps its word offset.
  assign table_hit = (address[13:11] <= 3'd4);
  assign local_hit = (address[13:6] == 8'hA0);
  assign link_hit = (address[13:10] == 4'hC);
  assign enable_hit = local_hit && (address[5:0] == 6'h20);

  always_comb begin
    target_next = 5'd0;
    addr_next = {4'd0, address[7:0]};
    if (table_hit) begin
      target_next = (address[13:11] == 3'd0) ? 5'b10000 : (5'(1) << (address[13:11] - 3'd1));
      addr_next = {1'b1, address[10:0]};
    end else if (local_hit && !enable_hit) begin
      target_next = 5'b10000;
      addr_next = {6'd0, address[5:0]};
    end else if (link_hit) begin
      target_next = 5'(1) << address[9:8];
    end
  end

  // Drive the bus to the ports
  // PORT_ENABLE is answered here, with no request on the bus.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 5'd0;
      local_done <= 1'b0;
    end else begin
      cfg_req <= start ? target_next : 5'd0;
      local_done <= start && (target_next == 5'd0);
    end
  end

  clock_gate u_start_gate (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    target <= target_next;
    enable_selected <= enable_hit;
    cfg_write <= write;
    cfg_addr <= addr_next;
    cfg_wdata <= wdata;
  end

  // Hold the port enables
  config_register #(
    .WIDTH(5)
  ) u_port_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (start && enable_hit && write),
    .data   (wdata[4:0]),
    .value  (port_enable)
  );

  // Return the answer of the addressed port
  always_comb begin
    target_rdata = 32'd0;
    for (int j = 0; j < 5; j++) begin
      if (target[j]) begin
        target_rdata = target_rdata | cfg_rdata[j];
      end
    end
  end

  assign done = local_done || ((cfg_ack & target) != 5'd0);
  assign done_rdata = local_done ? {27'd0, port_enable & {5{enable_selected}}} : target_rdata;

endmodule
