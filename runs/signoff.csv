name,figure,value
tsd,bench_cycles,50221
tsd,bench_filter_comparators,4
tsd,bench_packet_cycles,47
tsd,bench_section_cycles,15.94
tsd,bench_virus_end_ns,191436
tsd,bench_virus_start_ns,104471
tsd,cell_area_um2,1.52456e+06
tsd,core_area_um2,5.08961e+06
tsd,die_area_um2,5.18988e+06
tsd,excepted_endpoints,23174
tsd,exceptions,9
tsd,hold_slack_ns,0.074756
tsd,max_delays_ns,27.9165
tsd,period_ns,8.333
tsd,power_mw,64.2788
tsd,section_sweep_cycles,63.76
tsd,setup_slack_ns,0.607809
tsd,synth_cells,47467
tsd,timed_endpoints,89371
tsd,wire_length_um,5.18709e+06
tsd_eco,bench_cycles,48249
tsd_eco,bench_filter_comparators,4
tsd_eco,bench_packet_cycles,47
tsd_eco,bench_section_cycles,15.96
tsd_eco,bench_virus_end_ns,191436
tsd_eco,bench_virus_start_ns,104471
tsd_eco,cell_area_um2,1.30962e+06
tsd_eco,core_area_um2,5.08961e+06
tsd_eco,die_area_um2,5.18988e+06
tsd_eco,excepted_endpoints,19038
tsd_eco,exceptions,9
tsd_eco,hold_slack_ns,0.065403
tsd_eco,max_delays_ns,27.9165
tsd_eco,period_ns,8.333
tsd_eco,power_mw,59.6575
tsd_eco,section_sweep_cycles,63.84
tsd_eco,setup_slack_ns,0.716836
tsd_eco,synth_cells,41000
tsd_eco,timed_endpoints,74927
tsd_eco,wire_length_um,4.59268e+06
