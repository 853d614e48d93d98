# Partition constraints with an exception on a register that does not exist
source [file join [file dirname [info script]] ../../../constraints/link_partition.func.sdc]

# Bound a path from a register name that matches nothing
set_max_delay 5.0 -from [get_cells u_lookup.no_such_register*]
