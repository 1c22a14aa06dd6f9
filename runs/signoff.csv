name,figure,value
tsd,bench_cycles,37375
tsd,bench_filter_comparators,4
tsd,bench_packet_cycles,47
tsd,bench_section_cycles,15.96
tsd,cell_area_um2,1.30517e+06
tsd,core_area_um2,5.08961e+06
tsd,die_area_um2,5.18988e+06
tsd,excepted_endpoints,18964
tsd,exceptions,9
tsd,hold_slack_ns,0.033084
tsd,max_delays_ns,27.9165
tsd,period_ns,8.333
tsd,power_mw,73.294
tsd,section_sweep_cycles,63.84
tsd,setup_slack_ns,0.805525
tsd,synth_cells,48598
tsd,timed_endpoints,74447
tsd,wire_length_um,4.67856e+06
