# Power of each activity window at the typical corner, SRAMs apart

set kit $env(PDK_IHP)/libs.ref

# Libraries
read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# Design
if {[info exists env(POWER_DEF)]} {
    read_def $env(POWER_DEF)
} else {
    read_verilog $env(POWER_NETLIST)
    link_design rsmp
}

# Parasitics
if {[info exists env(POWER_SPEF)]} {
    read_spef $env(POWER_SPEF)
}

# No clocks are defined. The power tool gives every pin of a clock network the
# clock's full rate, which would count gated branches as running, so gated and
# free clock pins alike take their rate from the simulation. Each window's
# activity file annotates the same pins, so every read replaces all of the
# previous window's values.
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
foreach window $env(POWER_WINDOWS) {
    puts "POWER window $window"
    read_saif -scope rsmp $env(POWER_DIR)/pins_$window.saif
    with_output_to_variable annotation { report_activity_annotation }
    puts $annotation
    set annotated 0
    set unannotated 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s*(vcd|saif)\s+(\d+)} $line -> source count]} {
            incr annotated $count
        }
        regexp {^\s*unannotated\s+(\d+)} $line -> unannotated
    }
    puts "POWER $window annotated $annotated unannotated $unannotated"

    # Whole design, then the SRAM macros alone
    report_power -digits 6
    report_power -digits 6 -format json > $env(POWER_DIR)/power_$window.json
    report_power -digits 6 -instances $srams
    report_power -digits 6 -instances $srams -format json > $env(POWER_DIR)/power_${window}_srams.json
}
