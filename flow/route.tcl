# Global route on Metal1 to Metal5, or the detailed-routing trial that follows it

source [file join [file dirname [info script]] timing_reports.tcl]

set step $env(ROUTE_STEP)
set clock_tree_built 1
set reports $results/reports

# Layers and capacities
# Capacity is held back most on Metal2, which detailed routing finds hardest
# to use beside the cell pins. Adjustments of 0.65 on Metal2 and 0.5 on Metal3
# left 823 gcell edges over capacity at the bank pins (run 007), and 0.3 and
# 0.25 leave a handful there.
proc route_settings {} {
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4-Metal5 0.1
}

if {$step eq "global"} {
    read_db $env(PREVIOUS_DIR)/5_cts.odb
    read_constraints $env(VCLK_PERIOD)
    route_settings

    set start [clock seconds]
    global_route -allow_congestion -verbose -congestion_iterations 100 \
        -congestion_report_file $reports/congestion.rpt
    puts "route: global route took [expr {[clock seconds] - $start}] s"

    # Repair on the routed wires, whose changes are routed again at the end
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup_margin 0.35 -hold_margin 0.1
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    puts "route: global route and repair took [expr {[clock seconds] - $start}] s"

    write_db $results/6_groute.odb
    write_def $results/6_groute.def

    estimate_parasitics -global_routing
    stage_reports groute
    check_antennas -report_file $reports/antenna.rpt
    exit
}

# Detailed-routing trial
read_db $env(PREVIOUS_DIR)/6_groute.odb
read_constraints $env(VCLK_PERIOD)
route_settings

# Antennas on the global routes, then fill cells without decaps, which break
# Metal1 rules beside some cells
repair_antennas sg13g2_antennanp
detailed_placement
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

# Signal and clock nets with two or more pins and no wire
set unrouted [open $reports/unrouted.rpt w]
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts $unrouted [$net getName]
        incr count
    }
}
puts $unrouted "unrouted nets: $count"
close $unrouted

check_antennas -report_file $reports/antenna.rpt
write_db $results/7_route.odb
write_def $results/7_route.def
write_verilog $results/7_route.v

# Timing on extracted parasitics, once the database and DEF are written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $results/7_route.spef
foreach corner {slow fast} { read_spef -corner $corner $results/7_route.spef }
stage_reports route
