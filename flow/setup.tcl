# Libraries, constraints and wire values for every stage

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }

proc read_constraints {} {
    global env
    set ::VCLK_PERIOD $env(VCLK_PERIOD)
    read_sdc $env(FLOW_SDC)
    source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_dont_use $::dont_use
}

# Report and result files of the stage
set results $env(STAGE_DIR)
file mkdir $results/reports
