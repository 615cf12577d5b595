# Pins by side: video in and positions west, frame store north, video out east,
# registers, clocks and test south near the middle

proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set die [[ord::get_db_block] getDieArea]
set die_right [expr {[$die xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set die_middle [expr {$die_right / 2}]

# Side pins keep to the span between the SRAM rows, because a pin beside an
# SRAM near the edge routes through the narrow gap between them
proc free_span {side} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set low [$die yMin]
    set high [$die yMax]
    set middle [expr {($low + $high) / 2}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set near [expr {$side eq "left" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
        if {$near > 200 * $dbu} continue
        if {[$box yMax] < $middle} {
            set low [expr {max($low, [$box yMax])}]
        } else {
            set high [expr {min($high, [$box yMin])}]
        }
    }
    set margin [expr {$::halo * $dbu}]
    return [format "%.1f-%.1f" [expr {double($low + $margin) / $dbu}] [expr {double($high - $margin) / $dbu}]]
}

set_io_pin_constraint -pin_names [ports {vin_* pos1_* pos2_*}] -region left:[free_span left]
set_io_pin_constraint -pin_names [ports {fs_wr_*}] -region top:0-[expr {$die_middle - 20}]
set_io_pin_constraint -pin_names [ports {fs_rd_*}] -region top:[expr {$die_middle + 20}]-$die_right
set_io_pin_constraint -pin_names [ports {vout_*}] -region right:[free_span right]
# South pins keep to the middle, between the SRAMs that stand near the south
# edge on either side, with their halos
proc middle_span {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set low [expr {$middle - 500 * $dbu}]
    set high [expr {$middle + 500 * $dbu}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] - [$die yMin] > 200 * $dbu} continue
        if {[$box xMax] < $middle} {
            set low [expr {max($low, [$box xMax] + $::halo * $dbu)}]
        } else {
            set high [expr {min($high, [$box xMin] - $::halo * $dbu)}]
        }
    }
    return [format "%.1f-%.1f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

set_io_pin_constraint -pin_names [ports {apb_* irq vclk vrst_n pclk prst_n test_mode scan_*}] -region bottom:[middle_span]
set_routing_layers -signal $signal_layers
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20
