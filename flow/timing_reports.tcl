# Slow and fast corners, and the timing and clock reports of the stages from the tree on

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
set fast_libs [list \
    $pdk_ihp/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $pdk_ihp/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
    $pdk_ihp/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
foreach lib $fast_libs { read_liberty -corner fast $lib }

# The SDC counts port budgets from the mean clock arrival once the tree is
# built, so it is read again after the tree and at each period.
proc read_constraints {period} {
    set ::VCLK_PERIOD $period
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_dont_use $::dont_use
}

set results $env(STAGE_DIR)
file mkdir $results/reports

# Clock arrival at a pin, midway between early and late, as sign-off takes it
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\((\w+) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2}]]
    }
    return {}
}

# Register clock pins of each clock at a corner: count, earliest, latest,
# mean, and the 1% and 99% points. The root gates' enable flops and the SRAM
# clocks sit early on purpose and are left out.
proc clock_spread {file} {
    set out [open $file w]
    puts $out [format "%-6s %-6s %7s %9s %9s %9s %9s %9s %9s" clock corner sinks earliest latest mean skew "1%" "99%"]
    foreach clock {vclk pclk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set times {}
            dict for {pin time} $pins {
                if {![regexp {cg_en_q|/[AB]_CLK$} [get_full_name $pin]]} { lappend times $time }
            }
            set times [lsort -real $times]
            set count [llength $times]
            set earliest [lindex $times 0]
            set latest [lindex $times end]
            set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
            puts $out [format "%-6s %-6s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $corner $count $earliest $latest \
                $mean [expr {$latest - $earliest}] [lindex $times [expr {$count / 100}]] [lindex $times [expr {$count * 99 / 100}]]]
        }
    }
    close $out
}

# Flops whose D an SRAM's read data reaches through buffers and inverters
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
            set pin [[$load getMTerm] getName]
            if {[string match sg13g2_sdfrbpq* $master] && $pin eq "D"} {
                dict set flops $inst 1
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return [dict keys $flops]
}

# Each SRAM clock against the clocks of its read flops. An SRAM is flagged
# when its clock arrives after the earliest of its read flops at a corner.
proc sram_clock_report {file} {
    set out [open $file w]
    puts $out [format "%-48s %-6s %9s %6s %9s %9s %7s" sram corner clock flops earliest latest flag]
    set late 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set flops [read_flops $inst]
        foreach corner {slow fast} {
            set sram_times {}
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
                    set arrival [clock_arrival [get_pins "$name/[[$iterm getMTerm] getName]"] $corner]
                    if {[llength $arrival]} { lappend sram_times [lindex $arrival 1] }
                }
            }
            set flop_times {}
            foreach flop $flops {
                set arrival [clock_arrival [get_pins "[$flop getName]/CLK"] $corner]
                if {[llength $arrival]} { lappend flop_times [lindex $arrival 1] }
            }
            if {![llength $sram_times] || ![llength $flop_times]} {
                puts $out [format "%-48s %-6s %9s %6d %9s %9s %7s" $name $corner - [llength $flops] - - "no data"]
                incr late
                continue
            }
            set sram_time [tcl::mathfunc::max {*}$sram_times]
            set earliest [tcl::mathfunc::min {*}$flop_times]
            set flag [expr {$sram_time > $earliest ? "LATE" : "ok"}]
            if {$flag eq "LATE"} { incr late }
            puts $out [format "%-48s %-6s %9.3f %6d %9.3f %9.3f %7s" $name $corner $sram_time [llength $flops] \
                $earliest [tcl::mathfunc::max {*}$flop_times] $flag]
        }
    }
    puts $out "SRAM clocks later than a read flop: $late"
    close $out
    return $late
}

# Root gates: each gate and its enable flop, their distance, and the clock
# arrival at both corners and the worst slew at each one's clock pin
proc root_gate_report {file} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set units {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(.*)\.u_cg\.u_cg$} $name -> unit] && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            dict set units $unit gate $inst
        } elseif {[regexp {^(.*)\.cg_en_q} $name -> unit]} {
            dict set units $unit enable $inst
        }
    }
    set out [open $file w]
    puts $out [format "%-24s %9s %8s %8s %8s %8s %8s %8s %8s" unit distance \
        gate_slow gate_fast gate_slew flop_slow flop_fast flop_slew clock_net]
    set missing 0
    dict for {unit parts} $units {
        if {![dict exists $parts gate] || ![dict exists $parts enable]} {
            puts $out "$unit: gate or enable flop not found"
            incr missing
            continue
        }
        set gate [dict get $parts gate]
        set flop [dict get $parts enable]
        lassign [$gate getLocation] gx gy
        lassign [$flop getLocation] fx fy
        set row [list $unit [format %.1f [expr {(abs($gx - $fx) + abs($gy - $fy)) / $dbu}]]]
        foreach inst [list $gate $flop] {
            set pin [get_pins "[$inst getName]/CLK"]
            foreach corner {slow fast} {
                set arrival [clock_arrival $pin $corner]
                lappend row [expr {[llength $arrival] ? [format %.3f [lindex $arrival 1]] : "-"}]
            }
            lappend row [format %.3f [get_property $pin actual_rise_transition_max]]
        }
        lappend row [[[$flop findITerm CLK] getNet] getName]
        puts $out [format "%-24s %9s %8s %8s %8s %8s %8s %8s %s" {*}$row]
    }
    puts $out "distance in um (Manhattan, origins), arrival in ns at each corner, slew in ns, worst corner"
    close $out
    return $missing
}

# Failing endpoints at a corner: count, worst slack and total, worst slack if none fail
proc failing {check corner} {
    set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $paths]} {
        set slacks [lmap path [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack] { get_property $path slack }]
        return [list 0 [tcl::mathfunc::min {*}$slacks] 0.0]
    }
    set slacks [lmap path $paths { get_property $path slack }]
    list [llength $slacks] [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]
}

# Setup at the slow corner and hold at both, at each period, with the
# parasitics that the caller has set
proc stage_reports {stage} {
    set out $::results/reports
    foreach period [list $::env(VCLK_PERIOD) $::env(STEP2_PERIOD)] {
        read_constraints $period
        set summary [open $out/summary_$period.rpt w]
        foreach {corner check} {slow max slow min fast min} {
            lassign [failing $check $corner] count worst total
            puts $summary [format "%s %s %-4s %-5s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
                $stage $period $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst $total $count]
        }
        close $summary
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$period.rpt
        report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/setup_$period.rpt
        report_checks -path_delay min -scene slow -group_path_count 20 -digits 3 > $out/hold_slow_$period.rpt
        report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $out/hold_fast_$period.rpt
    }
    read_constraints $::env(VCLK_PERIOD)
    clock_spread $out/clock_arrival.rpt
    sram_clock_report $out/sram_clock.rpt
    root_gate_report $out/root_gates.rpt
    report_design_area > $out/area.rpt
}
