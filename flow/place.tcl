# Placement: pins on a first spread, then timing-driven placement and repair

source [file join [file dirname [info script]] setup.tcl]

read_db $env(PREVIOUS_DIR)/2_floorplan.odb
read_constraints

global_placement -skip_io -density $place_density -random_seed $place_seed
source [file join [file dirname [info script]] pins.tcl]

# The lane and SRAM channel regions act as fences, and cells that join no
# group, such as the buffers of the reset and scan-enable trees, are pushed
# out of them. With the strips filling the lane band, those trees zigzag from
# strip to strip. So the regions shape only the first placement, and the
# timing-driven one goes on from there without them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Port slices keep to a strip along their pins' edge, west or east, so that
# the pin-to-flop paths stay short; other cells may share the strips.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set strip [expr {round($port_strip_depth * $dbu)}]
foreach side {west east} {
    set region [odb::dbRegion_create $block ports_$side]
    $region setRegionType INCLUSIVE
    if {$side eq "west"} {
        odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]
    } else {
        odb::dbBox_create $region [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] [$core yMax]
    }
    dict set strips $side [odb::dbGroup_create $region ports_$side]
}
set members 0
foreach inst [$block getInsts] {
    if {![regexp {^g_(pos1|pos2|vin|vout)\\?\[\d+\\?\]\.u_slice\.} [$inst getName] -> port]} continue
    [dict get $strips [expr {$port eq "vout" ? "east" : "west"}]] addInst $inst
    incr members
}
puts "place: $members port slice cells held to the edge strips"

# Trees for the scan-enable and reset nets, from the first placement's spread,
# ahead of the timing-driven placement that then moves their buffers with
# the pins they drive
source [file join [file dirname [info script]] fanout_trees.tcl]
fanout_trees

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# The strips shape this placement only
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

estimate_parasitics -placement
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

# Sign-off wants a buffer at every port that switches
buffer_ports
repair_design
detailed_placement
# Legalisation moves cells off the places that repair priced; a second pass
# mends the few nets that it leaves over the slew limit
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair with ideal clocks: gates left at their smallest size on long
# wires led the placed slack after repair_design alone (-1.107 ns on a slice's
# a22oi_1 driving 0.11 pF). The logic keeps its form for equivalence.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
report_design_area
