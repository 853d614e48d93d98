# Release 1.3 patch of the link partition

# ECC_STATUS holds the first double error
# The status register's clock gate takes NAND3(~status_clear, ~double_event, rst_n). Its middle
# input becomes ~double_event OR status_seen, so a double error opens the gate only while no
# earlier one is held, and a clear or reset still opens it.
set registers u_lookup.u_registers
eco_expect _28387_ Y $registers.u_status_gate.enable
eco_expect _28387_ A _00032_
eco_expect _28387_ B _07178_
eco_expect _28385_ A $registers.double_event
eco_expect _28385_ Y _07178_
eco_expect $registers.status_seen\$_DFF_PN0_ Q $registers.status_seen

# Take the AND-OR of group 6, about 115 um from the gate, and wire it as an OR
eco_spare spare_g06_a21o_2
eco_new_net eco_status_open
eco_connect spare_g06_a21o_2 A1 _07178_
eco_connect spare_g06_a21o_2 A2 _07178_
eco_connect spare_g06_a21o_2 B1 $registers.status_seen
eco_connect spare_g06_a21o_2 X eco_status_open
eco_connect _28387_ B eco_status_open
