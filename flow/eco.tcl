# Timing ECO for stepping 2: to be written on the routed stepping-1 database
#
# Each round will read the routed database at a vclk period of 6.4646 ns,
# resize or add cells on the failing paths within 3% of the instances, with
# RTL, tree, SRAMs, pins and scan order frozen, route the changed nets
# incrementally and write the round's database and DEF.
