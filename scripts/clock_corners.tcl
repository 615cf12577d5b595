# Clock insertion delay, skew and SRAM clock order of a routed layout at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]

if {[info exists env(PNR_THREADS)]} { set threads $env(PNR_THREADS) }
set_thread_count $threads

# One corner's Liberty: cells and both SRAMs
set corner $env(CLOCKS_CORNER)
set corner_libs {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $corner_libs $corner]} { error "clock_corners: no corner $corner, only [dict keys $corner_libs]" }
lassign [dict get $corner_libs $corner] cell_corner sram_corner

# A session of its own for the corner, so that no latency mixes corners
define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
set lib_dir $pdk_ihp/libs.ref
read_liberty -corner $corner $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram [list $sram_tile $sram_pos] { read_liberty -corner $corner $lib_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib }
read_db $env(CLOCKS_DB)

# Constraints, then parasitics
set clock_tree_built 1
set VCLK_PERIOD $env(VCLK_PERIOD)
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $env(CLOCKS_SPEF)

set path [file join $env(CLOCKS_OUT) $corner.rpt]
file mkdir $env(CLOCKS_OUT)
set out [open $path.new w]
puts $out "corner $corner"

# Register clock pins of each clock
# Root-gate enable flops and SRAM clocks are placed early on purpose and are left out.
puts $out [format "%-6s %7s %9s %9s %9s %9s %9s %9s" clock sinks earliest latest mean skew "1%" "99%"]
foreach clock {vclk pclk} {
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks $corner]} { error "clock_corners: no clock arrival for $clock at $corner" }
    set times {}
    dict for {pin time} [dict get $sinks $corner] {
        if {![regexp {cg_en_q|/[AB]_CLK$} [get_full_name $pin]]} { lappend times $time }
    }
    set times [lsort -real $times]
    set count [llength $times]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    puts $out [format "%-6s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $count $earliest $latest $mean \
        [expr {$latest - $earliest}] [lindex $times [expr {$count / 100}]] [lindex $times [expr {$count * 99 / 100}]]]
}

# Rising clock arrival at a pin, midway between early and late; empty without one
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 6 $pin]
    if {[regexp {\((\w+) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

# Scan flops whose D the SRAM read data reaches through buffers, inverters and delay cells
proc read_flops {sram} {
    set flops {}
    set pending {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdfrbpq* $master] && [[$load getMTerm] getName] eq "D"} {
                dict set flops $inst 1
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    dict keys $flops
}

# Each SRAM clock, the later of its two ports, against its read flops
puts $out ""
puts $out [format "%-48s %9s %6s %9s %9s %s" sram clock flops earliest latest flag]
set late 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set sram_times {}
    foreach port {A_CLK B_CLK} {
        if {[$inst findITerm $port] eq "NULL"} continue
        set arrival [clock_arrival [get_pins $name/$port]]
        if {$arrival ne ""} { lappend sram_times $arrival }
    }
    set flops [read_flops $inst]
    set flop_times {}
    foreach flop $flops {
        set arrival [clock_arrival [get_pins [$flop getName]/CLK]]
        if {$arrival ne ""} { lappend flop_times $arrival }
    }
    if {![llength $sram_times] || ![llength $flop_times]} {
        puts $out [format "%-48s %9s %6d %9s %9s %s" $name - [llength $flops] - - "no data"]
        incr late
        continue
    }
    set sram_time [tcl::mathfunc::max {*}$sram_times]
    set earliest [tcl::mathfunc::min {*}$flop_times]
    set flag [expr {$sram_time > $earliest ? "LATE" : "ok"}]
    if {$flag eq "LATE"} { incr late }
    puts $out [format "%-48s %9.3f %6d %9.3f %9.3f %s" $name $sram_time [llength $flops] $earliest \
        [tcl::mathfunc::max {*}$flop_times] $flag]
}
puts $out "SRAM clocks late or without data: $late"
close $out

# The report appears only when complete, so that make never takes a cut-off one as done
file rename -force $path.new $path
