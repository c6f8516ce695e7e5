name,figure,value
mfp,bench_even_odd_reads_per_kcycle,800
mfp,bench_reads_per_kcycle,800
mfp,cell_area_um2,15985.9
mfp,core_area_um2,39203.9
mfp,die_area_um2,40155.1
mfp,excepted_endpoints,64986
mfp,exceptions,27
mfp,hold_slack_ns,0.008092
mfp,max_delays_ns,10.6667
mfp,multicycles,-1
mfp,period_ns,0.66667
mfp,power_mw,129.001
mfp,setup_slack_ns,0.008559
mfp,synth_cells,65775
mfp,timed_endpoints,146660
mfp,wire_length_um,893051
mfp_eco_1_2,bench_even_odd_reads_per_kcycle,800
mfp_eco_1_2,bench_reads_per_kcycle,800
mfp_eco_1_2,cell_area_um2,15910
mfp_eco_1_2,core_area_um2,39203.9
mfp_eco_1_2,die_area_um2,40155.1
mfp_eco_1_2,excepted_endpoints,64834
mfp_eco_1_2,exceptions,27
mfp_eco_1_2,hold_slack_ns,0.008847
mfp_eco_1_2,max_delays_ns,10.6667
mfp_eco_1_2,multicycles,-1
mfp_eco_1_2,period_ns,0.66667
mfp_eco_1_2,power_mw,132.785
mfp_eco_1_2,setup_slack_ns,0.006609
mfp_eco_1_2,synth_cells,65021
mfp_eco_1_2,timed_endpoints,146408
mfp_eco_1_2,wire_length_um,840479
mfp_spares,bench_even_odd_reads_per_kcycle,800
mfp_spares,bench_reads_per_kcycle,800
mfp_spares,cell_area_um2,15910
mfp_spares,core_area_um2,39203.9
mfp_spares,die_area_um2,40155.1
mfp_spares,excepted_endpoints,64834
mfp_spares,exceptions,27
mfp_spares,hold_slack_ns,0.008847
mfp_spares,max_delays_ns,10.6667
mfp_spares,multicycles,-1
mfp_spares,period_ns,0.66667
mfp_spares,power_mw,132.785
mfp_spares,setup_slack_ns,0.006609
mfp_spares,synth_cells,65000
mfp_spares,timed_endpoints,146408
mfp_spares,wire_length_um,840403
