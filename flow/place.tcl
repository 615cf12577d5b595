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

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

estimate_parasitics -placement
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

# Sign-off wants a buffer at every port that switches
buffer_ports
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
report_design_area
