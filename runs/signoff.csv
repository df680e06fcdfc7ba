name,figure,value
lsr,bench_mpixel_per_s,786.6
lsr,bench_window_from_ns,25709.5
lsr,bench_window_to_ns,54550
lsr,cell_area_um2,9967.27
lsr,core_area_um2,100914
lsr,die_area_um2,102438
lsr,excepted_endpoints,428
lsr,exceptions,39
lsr,hold_slack_ns,0.010008
lsr,max_delays_ns,0.986
lsr,period_ns,0.986
lsr,power_mw,97.1458
lsr,setup_slack_ns,0.005074
lsr,synth_cells,53307
lsr,timed_endpoints,82673
lsr,wire_length_um,1.60996e+06
