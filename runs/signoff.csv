name,figure,value
rsmp,bench_cycles,50687
rsmp,bench_full_from_ns,117700
rsmp,bench_full_to_ns,226326
rsmp,bench_idle_in_from_ns,120431
rsmp,bench_idle_in_to_ns,122631
rsmp,bench_idle_out_from_ns,204208
rsmp,bench_idle_out_to_ns,206408
rsmp,bench_sustained_msps,297
rsmp,cell_area_um2,2.94309e+06
rsmp,core_area_um2,6.55744e+06
rsmp,die_area_um2,6.67777e+06
rsmp,excepted_endpoints,448
rsmp,exceptions,14
rsmp,hold_slack_ns,0.142231
rsmp,max_delays_ns,6
rsmp,period_ns,6.734
rsmp,power_mw,188.681
rsmp,setup_slack_ns,0.620143
rsmp,synth_cells,147617
rsmp,timed_endpoints,112564
rsmp,wire_length_um,9.71361e+06
rsmp_s2,bench_cycles,50687
rsmp_s2,bench_full_from_ns,117700
rsmp_s2,bench_full_to_ns,226326
rsmp_s2,bench_idle_in_from_ns,120431
rsmp_s2,bench_idle_in_to_ns,122631
rsmp_s2,bench_idle_out_from_ns,204208
rsmp_s2,bench_idle_out_to_ns,206408
rsmp_s2,bench_sustained_msps,297
rsmp_s2,cell_area_um2,2.94309e+06
rsmp_s2,core_area_um2,6.55744e+06
rsmp_s2,die_area_um2,6.67777e+06
rsmp_s2,excepted_endpoints,448
rsmp_s2,exceptions,14
rsmp_s2,hold_slack_ns,0.142231
rsmp_s2,max_delays_ns,6
rsmp_s2,period_ns,6.4646
rsmp_s2,power_mw,196.483
rsmp_s2,setup_slack_ns,0.350742
rsmp_s2,sustained_msps_stepping2,309.377
rsmp_s2,synth_cells,147617
rsmp_s2,timed_endpoints,112564
rsmp_s2,wire_length_um,9.71361e+06
