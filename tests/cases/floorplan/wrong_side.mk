# Partition settings with the configuration pins moved to the south edge
export NORTH_PINS = clk_router rst_router_n test_mode scan_en scan_in* scan_out* partition_index* \
                    port_enable* bus_* credit_*
export SOUTH_PINS = link_* cfg_*
