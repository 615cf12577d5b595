# Clock tree: to be written after placement closes
#
# It will read 3_place.odb, stitch the scan chains by location (15 vclk chains
# within 10% of each other and one pclk chain, none ending on a synchroniser's
# first stage), build the vclk and pclk trees with the root gates one level
# below the root and each SRAM clock no later than its read flops, source the
# SDC again with clock_tree_built set, repair setup and hold, and write
# 4_cts.odb and its DEF.
