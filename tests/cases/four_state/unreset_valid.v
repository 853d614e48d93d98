// Router with an unreset valid flop
module spike_router (
  input clk_router, rst_router_n, clk_fabric, rst_fabric_n,
  input [31:0] link0_rx_data, link1_rx_data, link2_rx_data, link3_rx_data, local_rx_data,
  input link0_rx_valid, link1_rx_valid, link2_rx_valid, link3_rx_valid, local_rx_valid,
  output link0_rx_ready, link1_rx_ready, link2_rx_ready, link3_rx_ready, local_rx_ready,
  output [31:0] link0_tx_data, link1_tx_data, link2_tx_data, link3_tx_data, local_tx_data,
  output link0_tx_valid, link1_tx_valid, link2_tx_valid, link3_tx_valid, local_tx_valid,
  input link0_tx_ready, link1_tx_ready, link2_tx_ready, link3_tx_ready, local_tx_ready,
  input ahb_hsel, input [15:0] ahb_haddr, input [1:0] ahb_htrans, input ahb_hwrite,
  input [2:0] ahb_hsize, input [31:0] ahb_hwdata, input ahb_hready,
  output ahb_hreadyout, ahb_hresp, output [31:0] ahb_hrdata,
  input test_mode, scan_en, input [8:0] scan_in, output [8:0] scan_out
);

  // Link0's valid holds its power-up state, since its flop has no reset, and scan_out[8] floats
  wire held;
  sg13g2_dfrbpq_1 u_held (.Q(held), .CLK(clk_router), .D(held), .RESET_B(1'b1));
  assign link0_tx_valid = held;

  assign {link1_tx_valid, link2_tx_valid, link3_tx_valid, local_tx_valid} = 4'b0;
  assign {link0_rx_ready, link1_rx_ready, link2_rx_ready, link3_rx_ready, local_rx_ready} = 5'b0;
  assign {link0_tx_data, link1_tx_data, link2_tx_data, link3_tx_data, local_tx_data} = 160'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_hrdata = 32'b0;
  assign scan_out[7:0] = 8'b0;

endmodule
