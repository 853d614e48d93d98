# Edge at the partition's clock pin, by corner
# The top drives each partition's clk_router from an sg13g2_buf_8 of its own beside the pin
# (PARTITION_CLOCK_CELL in flow/spike_router/top.mk). In release 1.0's layout that buffer's output
# slew was 0.117 to 0.129 ns at slow, 0.072 to 0.082 ns at typical and 0.044 to 0.053 ns at fast
# over the four partitions (make clock-edge, runs/spike_router/clock_edge.rst). The views and the
# clock edge report take the mean of the four at each corner as the pin's input transition; with
# an ideal edge the views had placed the partitions' registers 0.06 ns early at slow (P29).
proc clock_pin_transition {corner} {
  return [dict get {slow 0.122 typ 0.077 fast 0.048} $corner]
}
