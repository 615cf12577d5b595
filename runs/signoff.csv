name,figure,value
rsmp,bench_cycles,26155
rsmp,bench_full_from_ns,62528.6
rsmp,bench_full_to_ns,115990
rsmp,bench_idle_in_from_ns,62962.9
rsmp,bench_idle_in_to_ns,65162.9
rsmp,bench_idle_out_from_ns,108835
rsmp,bench_idle_out_to_ns,111035
rsmp,bench_sustained_msps,591.8
rsmp,cell_area_um2,4.8259e+06
rsmp,core_area_um2,1.01819e+07
rsmp,die_area_um2,1.03283e+07
rsmp,excepted_endpoints,456
rsmp,exceptions,14
rsmp,hold_slack_ns,0.056236
rsmp,max_delays_ns,6
rsmp,period_ns,6.734
rsmp,power_mw,340.521
rsmp,setup_slack_ns,0.331424
rsmp,synth_cells,255439
rsmp,timed_endpoints,173346
rsmp,wire_length_um,1.58707e+07
