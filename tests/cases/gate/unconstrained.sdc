# Partition constraints with the event bus inputs left without a delay
source [file join [file dirname [info script]] ../../../constraints/link_partition.func.sdc]

# Leave the merge slot inputs unconstrained
unset_input_delay -clock clk_router [get_ports {bus_in_data* bus_in_valid*}]
