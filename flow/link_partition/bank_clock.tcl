# Early bank clock
# Clock both banks about 1 ns ahead of the flops, as the tree will. This meets the banks' input
# hold at the slow corner and gives the read path to the capture flops the same 1 ns.
set banks [get_cells -hierarchical -filter "ref_name == $::env(BANK_MASTER)"]
set_clock_latency -1.0 [get_pins -of_objects $banks -filter "name == A_CLK"]
