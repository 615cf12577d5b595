# Clock trees, root-gate enables on early branches, and repair with margins

source [file join [file dirname [info script]] timing_reports.tcl]

read_db $env(PREVIOUS_DIR)/4_stitch.odb
read_constraints $env(VCLK_PERIOD)

set block [ord::get_db_block]
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# Root gates and their enable flops
set root_gates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    if {[regexp {^(g_lane[12]\[\d+\]|u_tbuf_(?:wr|rd)\.g_half\[\d+\]|u_seq)\.u_cg\.u_cg$} [plain_name $inst] -> unit]} {
        dict set root_gates $unit gate $inst
    }
}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^(.*)\.cg_en_q} $name -> unit] && [dict exists $root_gates $unit]} {
        dict set root_gates $unit enable $inst
    }
}
# One gate for each lane of each pass, each tile-buffer half and the sequencer
set lanes [llength [lsearch -all -regexp [dict keys $root_gates] {^g_lane1\[}]]
if {$lanes < 2 || [dict size $root_gates] != 2 * $lanes + 5} {
    error "cts: found [dict size $root_gates] root gates for $lanes lanes, not [expr {2 * $lanes + 5}]"
}
dict for {unit parts} $root_gates {
    if {![dict exists $parts enable]} { error "cts: root gate of $unit has no enable flop" }
}

# Each gate goes to the centre of the registers it clocks, and its enable
# flop beside it, so that the wire between them is short. Placement leaves a
# gate where its enable logic pulls it, up to 1.3 mm from its sinks (run
# 021), and the gated branch then carries that distance: the vclk tree's mean
# insertion delay at the slow corner was 2.31 ns there, against 1.67 ns in
# run 020 with the gates nearer their sinks. Both are then held in place
# while the tree is built: a free gate is moved by the tree builder (1.4 mm
# in run 017), which leaves the flop behind. Held, the flop is an ordinary
# sink of the ungated tree beside its gate, and takes a leaf near it.
dict for {unit parts} $root_gates {
    set gate [dict get $parts gate]
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr count
        incr sum_x $x
        incr sum_y $y
    }
    if {$count} { $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
    $gate setPlacementStatus PLACED
}
detailed_placement
dict for {unit parts} $root_gates {
    set gate [dict get $parts gate]
    lassign [$gate getLocation] x y
    set enable [dict get $parts enable]
    $enable setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $enable setPlacementStatus PLACED
}
detailed_placement
dict for {unit parts} $root_gates {
    [dict get $parts gate] setPlacementStatus FIRM
    [dict get $parts enable] setPlacementStatus FIRM
}

# Trees
# IHP's fanout limit of 8 holds on clock nets too, so clusters take at most 8
# sinks. Skew is bounded, or the tree builder spends it on data paths. No
# distance between buffers is given: at 150 um the vclk tree grew 57 levels
# deep with 5.9 ns of latency.
source [file join [file dirname [info script]] .. tools pnr_options.tcl]
clock_tree_synthesis \
    -sink_clustering_size 8 \
    -apply_ndr none \
    {*}$::cts_tool_options

# Enable flops on ungated leaves
# On the gate's own net, the earliest of the tree, and far from its driver,
# an enable flop read 325 ps of clock slew against 150 at sign-off (run 019),
# and in shift mode, where the reset ports make it a port register, it came
# 1.48 ns ahead of the port registers' mean against a window of 1.2 ns. Each
# flop must sit on a leaf net that is reached from the clock root through
# buffers alone, with an even count of inverters, and clocks only registers.
# A leaf comes at about the sinks' mean, later than the gate's edge, so the
# enable launched there still reaches the gate a cycle later with most of
# the period to spare, and changes only after the gate's latch has closed.
# A flop that the tree left elsewhere moves to the nearest such leaf with
# room under the fanout limit of 8.
proc clock_root_net {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} { return NULL }
    }
    return $net
}
proc ungated_leaves {root} {
    set leaves {}
    set pending [list $root 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        set sinks 0
        set branches 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
                }
                incr branches
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp* $master]} {
                incr sinks
            } else {
                incr branches
            }
        }
        if {!$inverted && $sinks && !$branches && [$net getFirstOutput] ne "NULL"} { lappend leaves $net }
    }
    return $leaves
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set leaf_nets {}
dict for {unit parts} $root_gates {
    set gate [dict get $parts gate]
    set enable [dict get $parts enable]
    set root [clock_root_net [[$gate findITerm CLK] getNet]]
    if {$root eq "NULL"} { error "cts: the clock of the root gate of $unit reaches no root" }
    if {![dict exists $leaf_nets [$root getName]]} { dict set leaf_nets [$root getName] [ungated_leaves $root] }
    $gate setPlacementStatus PLACED
    $enable setPlacementStatus PLACED
    set clock_net [[$enable findITerm CLK] getNet]
    if {[lsearch -exact [dict get $leaf_nets [$root getName]] $clock_net] >= 0} {
        puts "cts: $unit enable flop on the leaf [$clock_net getName], [expr {[$clock_net getITermCount] - 1}] loads"
        continue
    }
    lassign [$gate getLocation] gate_x gate_y
    set best NULL
    set best_distance 1e30
    foreach net [dict get $leaf_nets [$root getName]] {
        if {[$net getITermCount] - 1 >= 8} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "cts: no ungated leaf with room for the enable flop of $unit" }
    $enable setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
    $enable setPlacementStatus PLACED
    set clock_pin [$enable findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "cts: %s enable flop beside its gate at (%.1f, %.1f), on %s, driver %.1f um away, %d loads" \
        $unit [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}] [$best getName] [expr {$best_distance / $dbu}] \
        [expr {[$best getITermCount] - 1}]]
}
detailed_placement

# SRAM clocks ahead of their read flops
# The tree balances an SRAM clock pin with the flops beside it, but a read
# needs the SRAM clocked no later than the flops that take its data. Each SRAM
# clock pin moves up its branch, three buffers where it can, to a net with
# room under the fanout limit and the leaf's own polarity, since the tree also
# uses inverters. One or two buffers left two banks a few picoseconds late at
# the fast corner, because repair skews some read flops earlier. A pin never
# moves onto a net that a clock gate drives: run 015 hung two banks on a root
# gate's own output, 520 and 680 um from it, and their clock slew read 1.35 ns
# against the limit of 0.6.
proc tree_driven {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]
}
set sram_moves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        set net [$iterm getNet]
        set steps [list $net]
        set levels 0
        set inverted 0
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set master [[[$driver getInst] getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_} $master]} break
            if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
            set net [[[$driver getInst] findITerm A] getNet]
            incr levels
            if {!$inverted && [$net getITermCount] - 1 < 8 && [tree_driven $net]} {
                lappend steps $net
                if {$levels >= 3} break
            }
            if {$levels >= 4} break
        }
        $iterm disconnect
        $iterm connect [lindex $steps end]
        lappend sram_moves [list $iterm $steps [expr {[llength $steps] - 1}]]
    }
}

# Constraints against the built tree
set clock_tree_built 1
read_constraints $env(VCLK_PERIOD)
estimate_parasitics -placement

# A moved SRAM clock pin must keep the pin's slew limit. Run 024 hung the
# four banks of a read tile-buffer half on the top net of its gated branch,
# which spans the column: the placement estimate read 0.78 to 0.88 ns at the
# slow corner and sign-off 0.62 to 0.64 ns against 0.595 (run 025). A pin
# over the limit on the placement estimate, which read higher than sign-off
# there, steps back down its branch one net at a time.
for {set pass 0} {$pass < 3} {incr pass} {
    set stepped 0
    set moves {}
    foreach move $sram_moves {
        lassign $move iterm steps index
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$index > 0 && [get_property $pin actual_rise_transition_max] > $sram_clock_max_slew} {
            incr index -1
            $iterm disconnect
            $iterm connect [lindex $steps $index]
            incr stepped
        }
        lappend moves [list $iterm $steps $index]
    }
    set sram_moves $moves
    if {!$stepped} break
    puts "cts: $stepped SRAM clock pins stepped down a net for their slew"
    estimate_parasitics -placement
}
foreach move $sram_moves {
    lassign $move iterm steps index
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts [format "cts: %s/%s on %s, %d of %d nets up, slew %.3f ns" [plain_name [$iterm getInst]] \
        [[$iterm getMTerm] getName] [[$iterm getNet] getName] $index [expr {[llength $steps] - 1}] \
        [get_property $pin actual_rise_transition_max]]
}

# Repair
repair_timing -setup_margin 0.35 -hold_margin 0.1
detailed_placement
check_placement -verbose

write_db $results/5_cts.odb
write_def $results/5_cts.def
write_verilog $results/5_cts.v

estimate_parasitics -placement
stage_reports cts
