// AHB-Lite configuration slave
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  input  logic        router_ready,
  output logic        request,
  output logic [13:0] address,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        acknowledge,
  input  logic [31:0] rdata
);

  typedef enum logic [2:0] {
    IDLE,
    STATUS,
    ERROR_FIRST,
    ERROR_LAST,
    DATA,
    START,
    WAIT
  } state_t;

  state_t state;
  logic   running;
  logic   [1:0] reset_age;
  logic   settled;
  logic   offered;
  logic   router_up;
  logic   acknowledged;
  logic   transfer;
  logic   router_target;
  logic   status_target;
  logic   refused;
  logic   status_offset_zero;
  logic   status_write;
  logic   router_access;
  logic   address_clk;
  logic   wdata_clk;
  logic   read_load;
  logic   read_clk;

  // Synchronize the fabric reset
  // The slave answers the bus through its own reset, so the reset pin is taken as data and acts
  // at clock edges alone. While it is low, every address phase gets ERROR.
  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_reset_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (rst_n),
    .data_out(running)
  );

  // Count the first cycles of a reset
  // By a reset's third cycle every data phase held when it came has been answered, so from then
  // on the bus outputs follow from the bus inputs alone, and no state from before the reset or
  // from power-up survives it.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[0], !running};
    offered <= transfer;
  end

  assign settled = !running && (&reset_age);

  // Synchronize the router's state and acknowledge
  // Both are left out of the fabric reset, so that the slave sees the router's true state in
  // its first cycle after a fabric reset and never starts a request while an old acknowledge is up.
  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_router_ready_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (router_ready),
    .data_out(router_up)
  );

  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (acknowledge),
    .data_out(acknowledged)
  );

  // Decode the address phase
  // Every address phase that the bus offers is taken, also when another slave drives HREADY.
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign router_target = (ahb_haddr[15:13] <= 3'd4) || (ahb_haddr[15:8] == 8'hA0) || (ahb_haddr[15:12] == 4'hC);
  assign status_target = (ahb_haddr[15:8] == 8'hA1);
  assign refused = !running || (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00) || !(router_target || status_target) || (router_target && !router_up);

  // Hold the address and write flag of a router access
  // No reset here, so a fabric reset never changes what the router side may be sampling.
  assign router_access = transfer && !refused && router_target;

  clock_gate u_address_gate (
    .clk      (clk),
    .enable   (router_access),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= ahb_haddr[15:2];
    write <= ahb_hwrite;
  end

  // Hold the write data
  clock_gate u_wdata_gate (
    .clk      (clk),
    .enable   (state == DATA),
    .scan_en  (scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata <= ahb_hwdata;
  end

  // Load the read data from the status or the router side, and clear it in reset
  assign read_load = ((state == STATUS) && !status_write) || ((state == WAIT) && acknowledged && !write) || settled;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_load),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (settled) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= (state == STATUS) ? {31'd0, status_offset_zero && router_up} : rdata;
    end
  end

  // Step the transfer
  // In reset the request falls, and a data phase held when the reset came ends with ERROR.
  always_ff @(posedge clk) begin
    if (settled) begin
      request <= 1'b0;
      ahb_hreadyout <= !transfer;
      ahb_hresp <= transfer || offered;
      if (transfer) begin
        state <= ERROR_FIRST;
      end else if (offered) begin
        state <= ERROR_LAST;
      end else begin
        state <= IDLE;
      end
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          state <= IDLE;
          if (transfer) begin
            ahb_hreadyout <= 1'b0;
            if (refused) begin
              ahb_hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else if (status_target) begin
              status_offset_zero <= (ahb_haddr[7:2] == 6'd0);
              status_write <= ahb_hwrite;
              state <= STATUS;
            end else begin
              state <= DATA;
            end
          end
        end
        STATUS: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end
        ERROR_FIRST: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
          state <= ERROR_LAST;
        end
        DATA, START: begin
          if (!router_up || !running) begin
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!acknowledged) begin
            request <= 1'b1;
            state <= WAIT;
          end else begin
            state <= START;
          end
        end
        WAIT: begin
          if (acknowledged) begin
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end else if (!router_up || !running) begin
            request <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
