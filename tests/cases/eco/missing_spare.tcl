# Edit that names a spare cell

# Take a spare that only the routed partition has
eco_spare spare_g06_a21o_2
eco_new_net eco_fault_net
eco_connect spare_g06_a21o_2 X eco_fault_net
