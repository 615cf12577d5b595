# Global-route congestion over the placed layout, in openroad

set pdk $env(PDK_IHP)
read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $pdk/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $pdk/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $env(DEF)

# Each gcell over capacity becomes an obstruction on TopMetal2, the one layer
# that the picture shows, over the cell and SRAM outlines
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The router writes the report only when some gcell is over capacity, and
# the stage deletes an old one before it runs
set marked 0
if {![file exists $env(REPORT)]} {
    puts "congestion_picture: no congestion report, so no gcell over capacity to mark"
    set report [open /dev/null]
} else {
    set report [open $env(REPORT)]
}
# A gcell is about 7 um, under 3 pixels at this scale, so each is drawn 20 um wider
set grow 10.0
set marker_layer [[ord::get_db_tech] findLayer TopMetal2]
while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        odb::dbObstruction_create $block $marker_layer [expr {round(($x0 - $grow) * $dbu)}] \
            [expr {round(($y0 - $grow) * $dbu)}] [expr {round(($x1 + $grow) * $dbu)}] [expr {round(($y1 + $grow) * $dbu)}]
        incr marked
    }
}
close $report
puts "congestion_picture: $marked gcells over capacity"

set width 1600
if {[info exists env(PICTURE_WIDTH)]} { set width $env(PICTURE_WIDTH) }
save_image -width $width \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} \
    -display_option {Layers/Metal4 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing true} \
    $env(IMAGE)
