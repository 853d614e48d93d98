# Edge at the partition's clock pin, by corner
# The top drives each partition's clk_router from an sg13g2_buf_8 of its own beside the pin
# (PARTITION_CLOCK_CELL in flow/spike_router/top.mk). In release 1.0's layout that buffer's output
# slew was 0.117 to 0.129 ns at slow over the four partitions (make clock-edge,
# runs/spike_router/clock_edge.rst), and the views took the mean at each corner as the pin's input
# transition; with an ideal edge the views had placed the partitions' registers 0.06 ns early at
# slow (P29). Release 1.4's partition loads its clock pin with 0.087 pF (its bank clock buffer
# and two leaf drivers, with their wire, on its routed extraction at slow), and on the top of
# 7d93a1a the buffers switched at 0.088 ns mean at slow, 0.034 ns off the 0.122 ns that the views
# still took. The figures below are that buffer's output slew in its Liberty tables into
# 0.087 pF, with a 0.1 ns edge at its input: 0.088, 0.058 and 0.039 ns at slow, typical and fast.
proc clock_pin_transition {corner} {
  return [dict get {slow 0.088 typ 0.058 fast 0.039} $corner]
}
