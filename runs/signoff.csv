name,figure,value
lsr,bench_mpixel_per_s,786.6
lsr,bench_window_from_ns,25709.5
lsr,bench_window_to_ns,54550
lsr,cell_area_um2,10028.6
lsr,core_area_um2,101371
lsr,die_area_um2,102897
lsr,excepted_endpoints,428
lsr,exceptions,39
lsr,hold_slack_ns,-0.015975
lsr,max_delays_ns,0.986
lsr,period_ns,0.986
lsr,power_mw,97.0579
lsr,setup_slack_ns,0.000161
lsr,synth_cells,53319
lsr,timed_endpoints,82724
lsr,wire_length_um,1.73287e+06
