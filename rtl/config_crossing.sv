// Configuration crossing, router side
module config_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        router_ready,
  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] rdata,
  output logic        start,
  input  logic        done,
  input  logic [31:0] done_rdata
);

  logic requested;
  logic busy;
  logic rdata_clk;

  // Tell the fabric side that the router domain is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      router_ready <= 1'b0;
    end else begin
      router_ready <= 1'b1;
    end
  end

  // Synchronize the request
  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (request),
    .data_out(requested)
  );

  // Start once per request and acknowledge until the request falls
  assign start = requested && !acknowledge && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (done) begin
        acknowledge <= 1'b1;
      end else if (!requested) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the read data for the fabric side
  // No reset here, so a router reset after the acknowledge keeps the data that the fabric side takes.
  clock_gate u_rdata_gate (
    .clk      (clk),
    .enable   (done),
    .scan_en  (scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= done_rdata;
  end

endmodule
