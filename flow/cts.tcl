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
if {[dict size $root_gates] != 13} { error "cts: found [dict size $root_gates] root gates, not 13" }
dict for {unit parts} $root_gates {
    if {![dict exists $parts enable]} { error "cts: root gate of $unit has no enable flop" }
}

# Each enable flop goes beside its gate, so that its wire to the gate is short
dict for {unit parts} $root_gates {
    set gate [dict get $parts gate]
    lassign [$gate getLocation] x y
    set enable [dict get $parts enable]
    $enable setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $enable setPlacementStatus PLACED
}
detailed_placement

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

# Early branches for the enable flops
# The flop moves from its leaf onto the net that clocks its gate, so that the
# enable launches at the gate's own early edge and reaches it a cycle later
# with no skew between them.
dict for {unit parts} $root_gates {
    set gate_clock [[[dict get $parts gate] findITerm CLK] getNet]
    set clock_pin [[dict get $parts enable] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $gate_clock
    puts "cts: $unit enable flop on [$gate_clock getName], [expr {[$gate_clock getITermCount] - 1}] loads"
}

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
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        set net [$iterm getNet]
        set chosen $net
        set levels 0
        set inverted 0
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set master [[[$driver getInst] getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_} $master]} break
            if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
            set net [[[$driver getInst] findITerm A] getNet]
            incr levels
            if {!$inverted && [$net getITermCount] - 1 < 8 && [tree_driven $net]} {
                set chosen $net
                if {$levels >= 3} break
            }
            if {$levels >= 4} break
        }
        $iterm disconnect
        $iterm connect $chosen
        puts "cts: [plain_name $inst]/[[$iterm getMTerm] getName] on [$chosen getName]"
    }
}

# Constraints against the built tree, then repair
set clock_tree_built 1
read_constraints $env(VCLK_PERIOD)
estimate_parasitics -placement
repair_timing -setup_margin 0.35 -hold_margin 0.1
detailed_placement
check_placement -verbose

write_db $results/5_cts.odb
write_def $results/5_cts.def
write_verilog $results/5_cts.v

estimate_parasitics -placement
stage_reports cts
