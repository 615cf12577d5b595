# Picture of a layout from its DEF, in openroad

set pdk $env(PDK_IHP)
read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $pdk/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $pdk/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $env(DEF)

# Cells, SRAMs and lane regions, without the grid's straps
set width 1600
if {[info exists env(PICTURE_WIDTH)]} { set width $env(PICTURE_WIDTH) }
save_image -width $width \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Misc/Regions true} \
    $env(IMAGE)
