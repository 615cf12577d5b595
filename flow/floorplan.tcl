# Outline, SRAM placement, rows, tracks, pins and lane regions

source [file join [file dirname [info script]] setup.tcl]

read_verilog $env(NETLIST)
link_design rsmp

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::dbu)} }
proc on_grid {value step} { expr {round($value / $step) * $step} }

# Flattened names keep their escapes in the database
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# Cell area after the scan swap, the tree and repair
set cell_area 0.0
set flops 0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[dict exists $scan_swap [$master getName]]} { incr flops }
}
set grown_area [expr {($cell_area + $flops * ($scan_flop_area - $flop_area)) * (1.0 + $tree_and_repair)}]

# SRAMs by master, then by name
set tile_master [[ord::get_db] findMaster $sram_tile]
set pos_master [[ord::get_db] findMaster $sram_pos]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set pos_width [microns [$pos_master getWidth]]
set pos_height [microns [$pos_master getHeight]]

set tiles {}
set fifos {}
foreach inst $srams {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {$master eq $sram_tile && [regexp {^u_tbuf_(wr|rd)\.(?:g_half\[(\d+)\]\.)?g_bank\[(\d+)\]\.} $name -> side half bank]} {
        if {$half ne ""} { set bank [expr {4 * $half + $bank}] }
        dict set tiles [expr {$side eq "wr" ? 1 : 2}] $bank $inst
    } elseif {$master eq $sram_pos && [regexp {^g_lane(1|2)\[(\d+)\]\.} $name -> pass lane]} {
        dict set fifos $pass $lane $inst
    } else {
        error "floorplan: SRAM $name ($master) fits no place in the plan"
    }
}
foreach pass {1 2} {
    if {[dict size [dict get $tiles $pass]] != 8} { error "floorplan: pass $pass has [dict size [dict get $tiles $pass]] tile banks, not 8" }
}
set lanes [dict size [dict get $fifos 1]]

# Each SRAM as {inst x y orientation width height} for a die of this size.
# Bank rows from the north edge: MX faces the north channel, R0 and MX face
# the pair channel, R0 faces the lanes. Pass 2 mirrors pass 1 about the middle.
# FIFOs from the south edge: up to two lanes a pass, one row in MX facing the
# lanes, lane j in column j under its lane; above two, back-to-back pairs, the
# upper row in MX facing the lanes and the lower in R0 facing the south channel.
proc fifo_rows {} {
    expr {$::lanes <= 2 ? 1 : 2}
}
proc fifo_columns {} {
    expr {$::lanes <= 2 ? $::lanes : ($::lanes + 1) / 2}
}
# A single row faces north and stands on the core's south edge (whose first
# row starts up to a row height above the margin), since no register of its
# own needs the south channel; pins pass between the passes
proc fifo_base {} {
    expr {$::core_margin + ([fifo_rows] == 1 ? 4.0 : $::south_channel)}
}
proc sram_places {width height} {
    global core_margin north_channel back_gap pair_channel south_channel edge_gap column_gap
    global fifo_edge_gap fifo_gap tile_width tile_height pos_width pos_height tiles fifos
    set top [expr {$height - $core_margin - $north_channel}]
    set row_y [list [expr {$top - $tile_height}]]
    lappend row_y [expr {[lindex $row_y 0] - $back_gap - $tile_height}]
    lappend row_y [expr {[lindex $row_y 1] - $pair_channel - $tile_height}]
    lappend row_y [expr {[lindex $row_y 2] - $back_gap - $tile_height}]
    set row_orient {MX R0 MX R0}
    set fifo_y [list [fifo_base]]
    lappend fifo_y [expr {[lindex $fifo_y 0] + $pos_height + $back_gap}]

    set places {}
    foreach pass {1 2} {
        dict for {bank inst} [dict get $tiles $pass] {
            set column [expr {$bank / 4}]
            set row [expr {$bank % 4}]
            set x [expr {$core_margin + $edge_gap + $column * ($tile_width + $column_gap)}]
            if {$pass == 2} { set x [expr {$width - $x - $tile_width}] }
            lappend places [list $inst $x [lindex $row_y $row] [lindex $row_orient $row] $tile_width $tile_height]
        }
        dict for {lane inst} [dict get $fifos $pass] {
            if {[fifo_rows] == 1} {
                set column $lane
                set row 0
                set orient MX
            } else {
                set column [expr {$lane / 2}]
                set row [expr {1 - $lane % 2}]
                set orient [expr {$row ? "MX" : "R0"}]
            }
            set x [expr {$core_margin + $fifo_edge_gap + $column * ($pos_width + $fifo_gap)}]
            if {$pass == 2} { set x [expr {$width - $x - $pos_width}] }
            lappend places [list $inst $x [lindex $fifo_y $row] $orient $pos_width $pos_height]
        }
    }
    return $places
}

# Union of rectangles {x0 y0 x1 y1}, by strips between their x edges
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set spans [lsort -real -index 0 [lmap box $boxes {
            if {[lindex $box 0] > $x0 || [lindex $box 2] < $x1} continue
            list [lindex $box 1] [lindex $box 3]
        }]]
        set covered 0.0
        set reach -1e30
        foreach span $spans {
            lassign $span y0 y1
            if {$y0 > $reach} {
                set covered [expr {$covered + $y1 - $y0}]
                set reach $y1
            } elseif {$y1 > $reach} {
                set covered [expr {$covered + $y1 - $reach}]
                set reach $y1
            }
        }
        set area [expr {$area + ($x1 - $x0) * $covered}]
    }
    return $area
}

proc kept_out {width height} {
    global halo core_margin
    set boxes {}
    foreach place [sram_places $width $height] {
        lassign $place inst x y orient w h
        lappend boxes [list [expr {max($core_margin, $x - $halo)}] [expr {max($core_margin, $y - $halo)}] \
            [expr {min($width - $core_margin, $x + $w + $halo)}] [expr {min($height - $core_margin, $y + $h + $halo)}]]
    }
    union_area $boxes
}

# Die of the given aspect whose free core area holds the cells at the target
# utilisation: (aspect h - 2m)(h - 2m) = core area. The SRAM arrangement fixes
# the area that the halos keep out, so one pass on a trial die gives it.
set kept [kept_out 3200.0 2000.0]
set core_area [expr {$grown_area / $utilisation + $kept}]
set m $core_margin
set b [expr {2 * $m * ($aspect + 1)}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * (4 * $m * $m - $core_area))) / (2 * $aspect)}]
set die_width [expr {$aspect * $die_height}]

set fifo_band_width [expr {$fifo_edge_gap + [fifo_columns] * $pos_width + ([fifo_columns] - 1) * $fifo_gap}]
set fifo_band_height [expr {[fifo_rows] * $pos_height + ([fifo_rows] - 1) * $back_gap}]
set least_width [expr {2 * $m + $center_min_width + 2 * max($edge_gap + 2 * $tile_width + $column_gap, $fifo_band_width)}]
set least_height [expr {2 * $m + $north_channel + 4 * $tile_height + 2 * $back_gap + $pair_channel \
    + $lane_min_height + $fifo_band_height + [fifo_base] - $m + 2 * $halo}]
if {$die_width < $least_width || $die_height < $least_height} {
    puts "floorplan: die $die_width x $die_height um is below what the SRAMs need, grown to fit them"
    set die_width [expr {max($die_width, $least_width, $aspect * $least_height)}]
    set die_height [expr {$die_width / $aspect}]
}
set die_width [on_grid $die_width 0.96]
set die_height [on_grid $die_height 0.84]

# From RTL freeze the outline is fixed, and the estimate above is only reported
if {[llength $die_outline]} {
    puts "floorplan: estimate gives $die_width x $die_height um, the frozen outline is [join $die_outline { x }] um"
    lassign $die_outline die_width die_height
}
set kept [kept_out $die_width $die_height]
set free_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m) - $kept}]

set summary [open $results/reports/floorplan.txt w]
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "flops $flops"
puts $summary "grown_cell_area_um2 [format %.0f $grown_area]"
puts $summary "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $summary "die_area_um2 [format %.0f [expr {$die_width * $die_height}]]"
puts $summary "core_area_um2 [format %.0f [expr {($die_width - 2 * $m) * ($die_height - 2 * $m)}]]"
puts $summary "kept_out_um2 [format %.0f $kept]"
puts $summary "free_area_um2 [format %.0f $free_area]"
puts $summary "planned_utilisation [format %.4f [expr {$grown_area / $free_area}]]"
close $summary

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] -site $site

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAMs
foreach place [sram_places $die_width $die_height] {
    lassign $place inst x y orient
    set x [on_grid $x $track_pitch_x]
    set y [on_grid $y $track_pitch_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

source [file join [file dirname [info script]] pins.tcl]
set middle [expr {$die_width / 2}]

source [file join [file dirname [info script]] scan_swap.tcl]
read_constraints

# Lane membership. Named cells carry their module in the name (lane,
# FIFO, tile buffer, sequencer and so on), but synthesis names most gates by
# number, so each numbered gate takes the module of its neighbours when all
# that have one agree, repeated until nothing changes. A gate between two
# modules joins none. Cells named at the top, such as the clock gates that
# synthesis adds, take no side. Clocks, resets and wide nets are left out.
# Only the lanes become regions; a FIFO's own cells stay free to sit by their
# SRAM.
set label {}
set open_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    if {[regexp {^g_lane(1|2)\[(\d+)\]\.u_lane\.(.*)$} $name -> pass lane rest]} {
        dict set label $inst [expr {[string match "u_posfifo.*" $rest] ? "fifo${pass}_$lane" : "lane${pass}_$lane"}]
    } elseif {[regexp {^g_lane(1|2)\[(\d+)\]\.u_rst_sync\.} $name -> pass lane]} {
        # The lane's reset release sits with the lane it resets
        dict set label $inst "lane${pass}_$lane"
    } elseif {[regexp {^_\d+_$} $name]} {
        lappend open_cells $inst
    } elseif {[regexp {^([^.]+)\.} $name -> module]} {
        dict set label $inst $module
    }
}
set passes 0
while {[llength $open_cells] && $passes < 60} {
    incr passes
    set still {}
    foreach inst $open_cells {
        set seen {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $label $neighbour] && [dict get $label $neighbour] ne "mixed"} {
                    dict set seen [dict get $label $neighbour] 1
                }
            }
        }
        if {[dict size $seen] == 1} {
            dict set label $inst [lindex [dict keys $seen] 0]
        } elseif {[dict size $seen] > 1} {
            dict set label $inst mixed
        } else {
            lappend still $inst
        }
    }
    set progress [expr {[llength $still] < [llength $open_cells]}]
    set open_cells $still
    if {!$progress} break
}

# Lane regions: strips between the FIFO band and the bank band, lane 0 at the
# outer edge. The channels of the SRAM rows that face the lanes are left out.
set lane_bottom [expr {[fifo_base] + $fifo_band_height + $halo + $channel_depth}]
set lane_top [expr {$die_height - $m - $north_channel - 4 * $tile_height - 2 * $back_gap - $pair_channel \
    - $halo - $channel_depth}]
set side_width [expr {$middle - $center_min_width / 2 - $m}]
set strip [expr {$side_width / $lanes}]
set groups {}
foreach pass {1 2} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set x0 [expr {$m + $lane * $strip}]
        if {$pass == 2} { set x0 [expr {$die_width - $x0 - $strip}] }
        set region [odb::dbRegion_create $block lane${pass}_$lane]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($lane_bottom * $dbu)}] \
            [expr {round(($x0 + $strip) * $dbu)}] [expr {round($lane_top * $dbu)}]
        dict set groups lane${pass}_$lane [odb::dbGroup_create $region lane${pass}_$lane]
    }
}
# Each cell also keeps its module as a property, for the timing reports.
set members {}
dict for {inst name} $label {
    odb::dbStringProperty_create $inst module $name
    if {![dict exists $groups $name]} continue
    [dict get $groups $name] addInst $inst
    dict incr members $name
}
puts "floorplan: membership settled in $passes passes, [llength $open_cells] gates left without a module"
dict for {name count} $members { puts "floorplan: region $name holds $count cells" }

# SRAM channels: each SRAM's own interface cells, those on a net with one of
# its signal pins and with no other SRAM, go to a region along its pin edge,
# just outside the halo. Lane cells stay in their lanes.
set owner {}
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL"} continue
            if {[dict exists $owner $cell] && [dict get $owner $cell] ne $inst} {
                dict set owner $cell shared
            } else {
                dict set owner $cell $inst
            }
        }
    }
}
set depth [expr {round($channel_depth * $dbu)}]
set gap [expr {round($halo * $dbu)}]
set channel_cells 0
foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {[$box yMin] - $gap - $depth}]
    } else {
        set y0 [expr {[$box yMax] + $gap}]
    }
    set name channel_[string map {\\ {} [ _ ] _ . _} [$inst getName]]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] [expr {$y0 + $depth}]
    dict set groups $name [odb::dbGroup_create $region $name]
}
dict for {cell sram} $owner {
    if {$sram eq "shared"} continue
    set name channel_[string map {\\ {} [ _ ] _ . _} [$sram getName]]
    [dict get $groups $name] addInst $cell
    incr channel_cells
}
puts "floorplan: $channel_cells interface cells held in the channels of [llength $srams] SRAMs"

source [file join [file dirname [info script]] power_grid.tcl]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
report_design_area
