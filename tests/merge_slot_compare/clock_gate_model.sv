// Behavioural model of the kit's latch-based clock gate, for the merge slot comparison only
module sg13g2_slgcp_1(input logic CLK, GATE, SCE, output logic GCLK);
  logic en; always_latch if (!CLK) en = GATE | SCE; assign GCLK = CLK & en;
endmodule
