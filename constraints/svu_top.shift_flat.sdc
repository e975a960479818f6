# PHY ports, read after the shift constraints by the flat sessions alone, which time the partitions' netlists.
# the partition's timing view is written from its functional constraints and has no shift arc from these pins,
# so at the top these two would match no path
# the partitions' PHY capture flops take SI in shift, and their D pins keep the kit's unconditioned hold check,
# so the PHY ports get one scan period and no hold check, as in the partition's shift constraints. the scan
# shift simulation drives every data input at random in every shift cycle and checks each chain's stream
set_max_delay 10000 -ignore_clock_latency -from [get_ports {ch*_phy*}]
set_false_path -hold -from [get_ports {ch*_phy*}]
