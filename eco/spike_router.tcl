# Release 1.3 patch of the spike router

# ECC_STATUS holds the first double error
# The status register's clock gate takes NAND3(~status_clear, ~double_event, rst_n). Its middle
# input becomes ~double_event OR status_seen, so a double error opens the gate only while no
# earlier one is held, and a clear or reset still opens it.
set registers u_local_lookup.u_registers
eco_expect _29262_ Y $registers.u_status_gate.enable
eco_expect _29262_ A _00042_
eco_expect _29262_ B _09672_
eco_expect _29261_ A $registers.double_event
eco_expect _29261_ Y _09672_
eco_expect $registers.status_seen\$_DFF_PN0_ Q $registers.status_seen

# Take the AND-OR of group 21, about 200 um from the gate, and wire it as an OR
# Group 9 lies nearer, but its tie nets run on Metal4, which rerouting them would change.
eco_spare spare_g21_a21o_2
eco_new_net eco_status_open
eco_connect spare_g21_a21o_2 A1 _09672_
eco_connect spare_g21_a21o_2 A2 _09672_
eco_connect spare_g21_a21o_2 B1 $registers.status_seen
eco_connect spare_g21_a21o_2 X eco_status_open
eco_connect _29262_ B eco_status_open
