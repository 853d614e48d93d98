// Defective-reticle map
module reticle_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       write,
  input  logic [5:0] write_index,
  input  logic [5:0] write_data,
  input  logic [5:0] lookup_reticle,
  output logic [5:0] lookup_entry,
  input  logic [5:0] read_index,
  output logic [5:0] read_entry
);

  logic [63:0][5:0] entries;

  // Gate each entry's clock on its own write
  for (genvar r = 0; r < 64; r++) begin : g_entry
    config_register #(
      .WIDTH(6)
    ) u_entry (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (write && (write_index == 6'(r))),
      .data   (write_data),
      .value  (entries[r])
    );
  end

  // Read for the lookup and for the configuration port
  assign lookup_entry = entries[lookup_reticle];
  assign read_entry = entries[read_index];

endmodule
