# Timing of a placed stage at the period in VCLK_PERIOD, with the worst paths by module

source [file join [file dirname [info script]] setup.tcl]

read_db $env(STAGE_DIR)/$env(STAGE_DB)
read_constraints
estimate_parasitics -placement

set tag $env(VCLK_PERIOD)
set out $results/reports

report_worst_slack -max -digits 3 > $out/summary_$tag.rpt
report_worst_slack -min -digits 3 >> $out/summary_$tag.rpt
report_tns -digits 3 >> $out/summary_$tag.rpt
report_tns -min -digits 3 >> $out/summary_$tag.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/summary_$tag.rpt
report_design_area >> $out/summary_$tag.rpt

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/setup_$tag.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/hold_$tag.rpt

# Failing paths by module: start, end, and the modules that the logic between
# them lies in. Gates named by number are filed under the module that the
# floorplan found for them, and cells added since under "repair".
proc module_of {pin} {
    set full [get_full_name [get_property $pin instance]]
    set name [string map {\\ {}} $full]
    if {[string first . $name] < 0} {
        set module [odb::dbStringProperty_find [[ord::get_db_block] findInst $full] module]
        return [expr {$module eq "NULL" ? "repair" : [$module getValue]}]
    }
    regsub {\.[^.]*$} $name {} module
    return $module
}
set listing [open $out/failing_$tag.txt w]
puts $listing [format "%-9s %-60s %-60s %s" slack start end "cells between"]
foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max 0.0 -sort_by_slack] {
    set points [get_property $path points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property [lindex $points end] pin]]
    set cells {}
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        dict incr cells [module_of $pin]
    }
    puts $listing [format "%-9.3f %-60s %-60s %s" [get_property $path slack] $start $end $cells]
}
close $listing
