# RSMP layout settings, by stage of the flow

# Kit
set pdk_ihp $::env(PDK_IHP)
set site CoreSite
# Sign-off reads the layout with the flow platform's copy of the kit's
# technology LEF, whose via rules have other names, so the layout uses it too.
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set cell_lef $pdk_ihp/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lefs [list \
    $pdk_ihp/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
    $pdk_ihp/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set slow_libs [list \
    $pdk_ihp/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $pdk_ihp/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
    $pdk_ihp/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dlh* sg13g2_dll*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set sram_tile RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_pos RM_IHPSG13_2P_256x32_c2_bm_bist

# Floorplan
set aspect 1.6
# Utilisation holds within the tolerance once the tree is built. Before it,
# the floorplan check also allows the share kept for the tree and repair.
set utilisation 0.62
set utilisation_tolerance 0.03
# Outline fixed at RTL freeze: 62% of the free area at 1.6:1 for the cell
# area routed at two lanes, 2,889,501 um2 after scan, tree and repair (run
# 020), with 1,911,952 um2 kept out by the SRAMs and their halos
set die_outline {3268.80 2042.88}
set halo 20.0
set flop_area 49.0
set scan_flop_area 63.5
# Share added for the tree and repair: run 015 routed 4,827,124 um2 of cells
# from 3,940,127 um2 synthesised with 38,451 flops, 7.3% over the scan swap
set tree_and_repair 0.075
set core_margin 10.0
set north_channel 100.0
set pair_channel 120.0
set back_gap 4.0
set south_channel 60.0
set edge_gap 100.0
# Bank column gaps: at 160 um the junction of the east gap with the channel
# under the bank band was one track short on four gcell edges (run 017 at
# four lanes, run 020), and at 200 um the read tile buffer's 384 word wires
# to its banks still left six edges one track short where the gap meets the
# pair channel (run 021). At 240 um run 022 routed clean, but a placement of
# the same floorplan with gated output slices left two edges one track over
# at the east inner column's corner on the pair channel, on the read tile
# buffer's lane-buffer outputs going down to the pass-2 lanes. 280 um is the
# widest gap that leaves the middle column its 100 um on this outline.
set column_gap 280.0
set fifo_edge_gap 40.0
set fifo_gap 60.0
set channel_depth 40.0
set lane_min_height 300.0
set center_min_width 100.0

# Tracks and layers
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal1-Metal5
set route_top_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 30.0
set top1_width 2.2
set top1_pitch 75.6
set top2_width 2.2
set top2_pitch 75.6

# Scan
set scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# Placement
set place_density 0.70
set place_seed 1
set port_strip_depth 200
# Trees for the scan-enable and reset nets: nets of more loads than this,
# clusters of at most the fanout limit, buffers by level from the leaves up
set fanout_tree_min_loads 64
set fanout_tree_cluster 8
set fanout_tree_buffers {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Slew limit of the SRAMs' clock pins in their slow-corner Liberty, as
# sign-off reads it
set sram_clock_max_slew 0.5952
set threads 8
