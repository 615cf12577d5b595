# Setup and hold repair on the routed database with its extracted parasitics,
# and the changed nets routed again

source [file join [file dirname [info script]] timing_reports.tcl]

set clock_tree_built 1
set reports $results/reports

read_db $env(PREVIOUS_DIR)/7_route.odb
read_constraints $env(VCLK_PERIOD)
# The repairs read the extraction as sign-off times it: the kit's rules are
# nominal, and sign-off takes their capacitance times 1.12 at the slow corner
# and 0.88 at the fast one. With the nominal wires, run 038's routed repair saw
# +0.43 ns of setup where sign-off read +0.16 ns, on a gate driving 0.14 pF.
read_spef -corner slow $env(SPEF_SLOW)
read_spef -corner fast $env(SPEF_FAST)
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1

set block [ord::get_db_block]

# Each cell's master and place, and each net's pins, before the repair
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
    }
    list $cells $nets
}

remove_fillers
lassign [snapshot] cells_before nets_before
report_worst_slack -min -digits 3

# Setup first, then hold. Extracted wires can read 0.8 ns slower than global
# route's estimate on long paths (run 014), so setup is repaired here too,
# with the margin of the tree stage. Hold keeps 0.1 ns: a margin of 0.05 ns
# left +0.023 ns in the flow and +0.056 ns at sign-off at the fast corner
# (runs 017 and 019), too little for the ECO rounds of stepping 2, whose
# upsized cells and buffers speed up short paths too.
global_route -start_incremental

# Sign-off wants a buffer between every switching input port and its logic.
# The timing repairs of placement and the tree can take a port's buffer out
# again (apb_pwdata[2] and [3] in run 038), so a new one drives those loads,
# and the port's antenna diode stays on the port's own net.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_antenna* [$master getName]]} continue
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} { set logic 1 }
    }
    if {!$logic} continue
    puts "fix: buffer for port [$bterm getName]"
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name port_buffer -net_name port_net
}

# Slew and load with the extracted wires: an SRAM data pin of the write tile
# buffer read 0.84 ns against 0.595 ns at sign-off (run 038)
repair_design
repair_timing -setup -setup_margin 0.35
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0

# Cells that kept their master stay where they are; new and resized ones are
# legalised around them
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }

# Nets whose pins changed or whose cells moved lose their wires, so that the
# router lays them again
lassign [snapshot] cells_after nets_after
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { dict set moved $name 1 }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} { set changed 1; break }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "fix: [dict size $moved] cells new, resized or moved; $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

set unrouted [open $reports/unrouted.rpt w]
set count 0
foreach net [$block getNets] {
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
write_db $results/8_fix.odb
write_def $results/8_fix.def
write_verilog $results/8_fix.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $results/8_fix.spef
foreach corner {slow fast} { read_spef -corner $corner $results/8_fix.spef }
stage_reports fix
