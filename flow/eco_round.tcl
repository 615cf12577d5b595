# Stepping 2: one timing ECO round on the routed database at the raised vclk

source [file join [file dirname [info script]] timing_reports.tcl]

if {[info exists env(PNR_THREADS)]} { set_thread_count $env(PNR_THREADS) }

set round [file tail $results]
set reports $results/reports
set clock_tree_built 1

# Previous round's layout and parasitics
# The constraints go in before the parasitics: a load set after read_spef is
# timed wrongly until the file is read again.
read_db $env(PREVIOUS_DB)
read_constraints $env(VCLK_PERIOD)
# Capacitance scaled as sign-off times each corner (see the routed repair)
read_spef -corner slow $env(SPEF_SLOW)
read_spef -corner fast $env(SPEF_FAST)
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1

set block [ord::get_db_block]

# Setup and hold at every corner: failing endpoints, worst slack and total
proc slack_table {} {
    set table {}
    foreach check {max min} {
        foreach corner {slow fast} {
            dict set table $check $corner [failing $check $corner]
        }
    }
    return $table
}

# Each cell's master, place and orientation, fillers aside
proc cell_states {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Each signal and clock net's pins
proc net_pins {} {
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Cells resized, added, moved and removed between two states. As in the
# sign-off check of the frozen layout, a resized cell that was legalised in a
# new place counts as resized and as moved.
proc changes {before after} {
    set counts [dict create resized {} added {} moved {} removed {}]
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict lappend counts added $name
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $state 0]} { dict lappend counts resized $name }
        if {[lrange $old 1 end] ne [lrange $state 1 end]} { dict lappend counts moved $name }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} { dict lappend counts removed $name }
    }
    return $counts
}

# Standard cells of a state, SRAMs aside, as sign-off counts placed cells
proc standard_cells {cells} {
    set count 0
    dict for {name state} $cells {
        if {[[[ord::get_db] findMaster [lindex $state 0]] getType] ne "BLOCK"} { incr count }
    }
    return $count
}

set slack_before [slack_table]
remove_fillers
set cells_before [cell_states]
set nets_before [net_pins]

# Stepping 1's cells, against which every round is counted. The first round
# writes them from its own start.
if {[info exists env(FROZEN_CELLS)] && $env(FROZEN_CELLS) ne ""} {
    set frozen_file $env(FROZEN_CELLS)
    set cells_frozen [dict create]
    set in [open $frozen_file]
    while {[gets $in line] >= 0} { dict set cells_frozen [lindex $line 0] [lrange $line 1 end] }
    close $in
} else {
    set frozen_file $results/frozen_cells.txt
    set cells_frozen $cells_before
    set out [open $frozen_file w]
    dict for {name state} $cells_frozen { puts $out [list $name {*}$state] }
    close $out
}

# Clock tree held
# Every cell that drives a clock net, clock gates included, and every clock
# net are kept as they are, so that repair neither sizes nor buffers the tree.
# The tree's cells are locked too: dont_touch alone let hold repair shift 24
# clock buffers aside to make room for its own buffers.
set tree_cells [dict create]
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set tree_cells [$iterm getInst] 1 }
    }
}
set tree_cells [dict keys $tree_cells]
foreach item [concat $tree_cells $tree_nets] { $item setDoNotTouch 1 }
set tree_locked [lmap inst $tree_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    set inst
}]
puts "$round: clock tree of [llength $tree_cells] cells and [llength $tree_nets] nets held"

# Setup, then hold, by sizing and buffering alone
# Pin swaps and cloned gates are left out and no buffer is taken out, so that
# every gate of the netlist stays, at most resized.
set setup_margin 0.05
set hold_margin 0.05
if {[info exists env(ECO_SETUP_MARGIN)]} { set setup_margin $env(ECO_SETUP_MARGIN) }
if {[info exists env(ECO_HOLD_MARGIN)]} { set hold_margin $env(ECO_HOLD_MARGIN) }
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0

foreach item [concat $tree_cells $tree_nets] { $item setDoNotTouch 0 }
foreach inst $tree_locked { $inst setPlacementStatus PLACED }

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
set cells_placed [cell_states]
set nets_after [net_pins]
set touched [dict create]
dict for {name state} $cells_placed {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { dict set touched $name 1 }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $touched [[$iterm getInst] getName]]} { set changed 1; break }
        }
    }
    if {!$changed} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$round: [dict size $touched] cells new, resized or moved; $rerouted nets to route again"

# Incremental route of the touched nets
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Long nets laid anew can break antenna rules again. Diodes go in and the
# router runs once more, up to twice.
for {set pass 0} {$pass < 2} {incr pass} {
    set antennas [check_antennas]
    if {$antennas == 0} break
    puts "$round: $antennas antenna violations, repair pass [expr {$pass + 1}]"
    repair_antennas sg13g2_antennanp
    detailed_placement
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}

set cells_after [cell_states]
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# Signal and clock nets with two or more pins and no wire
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
write_db $results/$round.odb
write_def $results/$round.def
write_verilog $results/$round.v

# Extraction, written before the timing is read from it, for both corners as
# in the stepping-1 flow
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $results/$round.spef
foreach corner {slow fast} { read_spef -corner $corner $results/$round.spef }
set slack_after [slack_table]

# Reports of the round's layout
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -scene slow -group_path_count 20 -digits 3 > $reports/hold_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $reports/hold_fast.rpt
clock_spread $reports/clock_arrival.rpt
sram_clock_report $reports/sram_clock.rpt
report_design_area > $reports/area.rpt

# Changes against the round's start and against stepping 1
set round_changes [changes $cells_before $cells_after]
set total_changes [changes $cells_frozen $cells_after]

set out [open $results/changed_cells.txt w]
foreach kind {resized added moved removed} {
    foreach name [lsort [dict get $total_changes $kind]] {
        set old [expr {[dict exists $cells_frozen $name] ? [dict get $cells_frozen $name] : "-"}]
        set new [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : "-"}]
        puts $out [list $kind $name $old $new]
    }
}
close $out

# No clock-tree cell or SRAM may have moved since stepping 1. The list below
# excuses its names in every item of the frozen check, the clock tree's too,
# so the round stops here instead.
set held [dict create]
foreach inst $tree_cells { dict set held [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { dict set held [$inst getName] 1 }
}
set strayed [lmap name [concat [dict get $total_changes moved] [dict get $total_changes removed]] {
    if {![dict exists $held $name]} continue
    set name
}]
if {[llength $strayed]} {
    error "$round: [llength $strayed] clock-tree cells or SRAMs moved since stepping 1: [lrange $strayed 0 9]"
}

# Stepping-1 cells that no longer stand where they stood, for the sign-off
# check of the frozen layout. A resized cell moves when its new size overlaps
# a neighbour, and hold repair can shift a neighbour by a site or two to make
# room for its buffers.
set out [open $results/frozen.toml w]
puts $out "# Stepping-1 cells that the ECO rounds up to $round moved or removed"
puts $out "\[frozen\]"
puts $out "except = \["
foreach name [lsort [concat [dict get $total_changes moved] [dict get $total_changes removed]]] {
    puts $out "    \"[string map {\\ {} \" {\"}} $name]\","
}
puts $out "\]"
close $out

# Round record
set record [open $results/record.txt w]
puts $record "round $round"
puts $record "start $env(PREVIOUS_DB)"
puts $record "frozen_cells $frozen_file"
puts $record "vclk_period_ns $env(VCLK_PERIOD)"
puts $record "setup_margin_ns $setup_margin"
puts $record "hold_margin_ns $hold_margin"
set cells_stepping1 [standard_cells $cells_frozen]
set cells_start [standard_cells $cells_before]
puts $record "instances_stepping1 $cells_stepping1"
puts $record "instances_round_start $cells_start"
puts $record "instances_after [standard_cells $cells_after]"
puts $record ""
puts $record "# instances      this round   since stepping 1"
foreach kind {resized added moved removed} {
    puts $record [format "%-16s %10d %18d" $kind [llength [dict get $round_changes $kind]] [llength [dict get $total_changes $kind]]]
}
set round_changed 0
set total_changed 0
foreach kind {resized added moved} {
    incr round_changed [llength [dict get $round_changes $kind]]
    incr total_changed [llength [dict get $total_changes $kind]]
}
puts $record [format "%-16s %10.3f %18.3f" changed_pct [expr {100.0 * $round_changed / $cells_start}] \
    [expr {100.0 * $total_changed / $cells_stepping1}]]
puts $record ""
puts $record "nets_rerouted $rerouted"
puts $record "unrouted_nets $count"
puts $record "antenna_violations [check_antennas]"
puts $record ""
puts $record "# check  corner    before: failing      WNS       TNS    after: failing      WNS       TNS"
foreach check {max min} {
    foreach corner {slow fast} {
        lassign [dict get $slack_before $check $corner] count_before worst_before total_before
        lassign [dict get $slack_after $check $corner] count_after worst_after total_after
        puts $record [format "%-6s %-6s %16d %9.3f %9.3f %15d %9.3f %9.3f" \
            [expr {$check eq "max" ? "setup" : "hold"}] $corner \
            $count_before $worst_before $total_before $count_after $worst_after $total_after]
    }
}
close $record
set in [open $results/record.txt]
puts [read $in]
close $in
