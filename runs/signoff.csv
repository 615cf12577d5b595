name,figure,value
rsmp,bench_cycles,51273
rsmp,bench_full_from_ns,121141
rsmp,bench_full_to_ns,229767
rsmp,bench_idle_in_from_ns,123771
rsmp,bench_idle_in_to_ns,125971
rsmp,bench_idle_out_from_ns,210990
rsmp,bench_idle_out_to_ns,213190
rsmp,bench_sustained_msps,297
rsmp,cell_area_um2,2.87027e+06
rsmp,core_area_um2,6.55744e+06
rsmp,die_area_um2,6.67777e+06
rsmp,excepted_endpoints,450
rsmp,exceptions,14
rsmp,hold_slack_ns,0.140514
rsmp,max_delays_ns,6
rsmp,period_ns,6.734
rsmp,power_mw,181.274
rsmp,setup_slack_ns,0.345607
rsmp,synth_cells,143428
rsmp,timed_endpoints,110303
rsmp,wire_length_um,9.04819e+06
rsmp_s2,bench_cycles,51273
rsmp_s2,bench_full_from_ns,121141
rsmp_s2,bench_full_to_ns,229767
rsmp_s2,bench_idle_in_from_ns,123771
rsmp_s2,bench_idle_in_to_ns,125971
rsmp_s2,bench_idle_out_from_ns,210990
rsmp_s2,bench_idle_out_to_ns,213190
rsmp_s2,bench_sustained_msps,297
rsmp_s2,cell_area_um2,2.87027e+06
rsmp_s2,core_area_um2,6.55744e+06
rsmp_s2,die_area_um2,6.67777e+06
rsmp_s2,excepted_endpoints,450
rsmp_s2,exceptions,14
rsmp_s2,hold_slack_ns,0.140514
rsmp_s2,max_delays_ns,6
rsmp_s2,period_ns,6.4646
rsmp_s2,power_mw,188.751
rsmp_s2,setup_slack_ns,0.076207
rsmp_s2,sustained_msps_stepping2,309.377
rsmp_s2,synth_cells,143428
rsmp_s2,timed_endpoints,110303
rsmp_s2,wire_length_um,9.04819e+06
