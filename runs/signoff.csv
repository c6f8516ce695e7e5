name,figure,value
mfp,bench_even_odd_reads_per_kcycle,800
mfp,bench_reads_per_kcycle,800
mfp,cell_area_um2,15990.6
mfp,core_area_um2,35895.7
mfp,die_area_um2,36806
mfp,excepted_endpoints,64828
mfp,exceptions,27
mfp,hold_slack_ns,-0.016437
mfp,max_delays_ns,10.6667
mfp,multicycles,-1
mfp,period_ns,0.66667
mfp,power_mw,132.301
mfp,setup_slack_ns,-0.061392
mfp,synth_cells,65012
mfp,timed_endpoints,146393
mfp,wire_length_um,868275
