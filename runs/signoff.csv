name,figure,value
rsmp,bench_cycles,50687
rsmp,bench_full_from_ns,117700
rsmp,bench_full_to_ns,226326
rsmp,bench_idle_in_from_ns,120350
rsmp,bench_idle_in_to_ns,122550
rsmp,bench_idle_out_from_ns,204128
rsmp,bench_idle_out_to_ns,206328
rsmp,bench_sustained_msps,297
rsmp,cell_area_um2,2.91247e+06
rsmp,core_area_um2,6.55744e+06
rsmp,die_area_um2,6.67777e+06
rsmp,excepted_endpoints,450
rsmp,exceptions,14
rsmp,hold_slack_ns,0.134815
rsmp,max_delays_ns,6
rsmp,period_ns,6.734
rsmp,power_mw,186.277
rsmp,setup_slack_ns,0.521309
rsmp,synth_cells,146638
rsmp,timed_endpoints,111821
rsmp,wire_length_um,9.51302e+06
rsmp_s2,bench_cycles,50687
rsmp_s2,bench_full_from_ns,117700
rsmp_s2,bench_full_to_ns,226326
rsmp_s2,bench_idle_in_from_ns,120350
rsmp_s2,bench_idle_in_to_ns,122550
rsmp_s2,bench_idle_out_from_ns,204128
rsmp_s2,bench_idle_out_to_ns,206328
rsmp_s2,bench_sustained_msps,297
rsmp_s2,cell_area_um2,2.91247e+06
rsmp_s2,core_area_um2,6.55744e+06
rsmp_s2,die_area_um2,6.67777e+06
rsmp_s2,excepted_endpoints,450
rsmp_s2,exceptions,14
rsmp_s2,hold_slack_ns,0.134815
rsmp_s2,max_delays_ns,6
rsmp_s2,period_ns,6.4646
rsmp_s2,power_mw,193.981
rsmp_s2,setup_slack_ns,0.251909
rsmp_s2,sustained_msps_stepping2,309.377
rsmp_s2,synth_cells,146638
rsmp_s2,timed_endpoints,111821
rsmp_s2,wire_length_um,9.51302e+06
