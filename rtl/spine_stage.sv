// Spine stage
module spine_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][31:0] bus_data,
  input  logic [3:0]       bus_valid,
  output logic [3:0][31:0] bus_in_data,
  output logic [3:0]       bus_in_valid,
  input  logic [4:0]       credit,
  output logic [4:0]       credit_in,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [11:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             partition_cfg_req,
  output logic             partition_cfg_write,
  output logic [11:0]      partition_cfg_addr,
  output logic [31:0]      partition_cfg_wdata,
  input  logic             partition_cfg_ack,
  input  logic [31:0]      partition_cfg_rdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata
);

  logic request_clk;
  logic answer_clk;

  // Register the events bound for this partition
  // Each slot loads its data only with its own valid bit, which also keeps synthesis from
  // merging the copies of one source's bus that the other partitions' stages hold. The data
  // has no reset, as at the source's launch register, so the reset reaches only the valid,
  // credit, request and acknowledge bits across the spine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_in_valid <= '0;
    end else begin
      bus_in_valid <= bus_valid;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic slot_clk;

    // Gate each slot's data with its valid bit
    clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (bus_valid[slot]),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bus_in_data[slot] <= bus_data[slot];
    end
  end

  // Register the credits returned to this partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= credit;
    end
  end

  // Register the configuration bus both ways
  // Write, address and data load with this partition's own request and stay until its next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_cfg_req <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      partition_cfg_req <= cfg_req;
      cfg_ack <= partition_cfg_ack;
    end
  end

  // Gate the request's write, address and data
  clock_gate u_request_gate (
    .clk      (clk),
    .enable   (cfg_req),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    partition_cfg_write <= cfg_write;
    partition_cfg_addr <= cfg_addr;
    partition_cfg_wdata <= cfg_wdata;
  end

  // Gate the answer, which stays until the next one
  clock_gate u_answer_gate (
    .clk      (clk),
    .enable   (partition_cfg_ack),
    .scan_en  (scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    cfg_rdata <= partition_cfg_rdata;
  end

endmodule
