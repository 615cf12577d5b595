# Hand-off views of a routed revision: abstract and parasitics, then for one
# corner at a time the numeric constraints and the timing view

source [file join [file dirname [info script]] settings.tcl]

if {[info exists env(PNR_THREADS)]} { set threads $env(PNR_THREADS) }
set_thread_count $threads

set step $env(VIEW_STEP)
set views $env(STAGE_DIR)
set work $views/logs
set corners {slow typ fast}

# The writers put their program's name and version on a first comment line,
# which the delivered views go without
proc drop_banner {path} {
    set in [open $path]
    set text [read $in]
    close $in
    regsub {^(#|/\*) generated-by:[^\n]*\n} $text {} text
    set out [open $path w]
    puts -nonewline $out $text
    close $out
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }

# Abstract, and parasitics for every corner
# The platform's extraction rules hold one calibrated model, which the flow
# times both corners with. The kit's own minimum, nominal and maximum rules
# took 6 to 9 ns off the worst setup slack of a routed four-lane layout, so
# they are not used, and each corner's file carries the same extraction.
if {$step eq "extract"} {
    read_db $env(VIEW_DB)
    write_abstract_lef -bloat_occupied_layers $views/rsmp.lef
    drop_banner $views/rsmp.lef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    foreach corner $corners { write_spef $views/rsmp_$corner.spef }
    exit
}

# One corner's Liberty: cells and both SRAMs
set corner $env(VIEW_CORNER)
set corner_libs {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_libs $corner] cell_corner sram_corner
set lib_dir $pdk_ihp/libs.ref
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram [list $sram_tile $sram_pos] { read_liberty $lib_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib }
read_db $env(VIEW_DB)

# The project's SDC in functional mode. Its port budgets count from the clock
# at a register pin near the mean arrival, so that pin's early and late
# arrival at this corner are written beside it.
if {$step eq "constraints"} {
    set ::clock_tree_built 1
    set ::VCLK_PERIOD $env(VCLK_PERIOD)
    read_sdc $env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $views/rsmp_$corner.spef
    write_sdc -digits 4 $work/raw_$corner.sdc

    set in [open $work/raw_$corner.sdc]
    set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $in]]]
    close $in
    set out [open $work/arrivals_$corner.txt w]
    foreach reference $pins {
        regexp {\{([^\}]+)\}} $reference -> pin
        with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
        if {![regexp {\((\w+) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
            error "views: no rising clock arrival at $pin"
        }
        puts $out [list $pin $clock $early $late]
    }
    close $out
    exit
}

# Timing view, from the numeric SDC, which names no driving cell: the model
# would count that cell's delay into every arc
read_sdc $views/rsmp_$corner.sdc
read_spef $views/rsmp_$corner.spef
write_timing_model -library_name rsmp_$corner -cell_name rsmp $views/rsmp_$corner.lib
drop_banner $views/rsmp_$corner.lib
