name,figure,value
spello,bench_candidate_cycles,12154
spello,bench_pixel_stall_cycles,0
spello,bench_power_end_ns,231402
spello,bench_power_start_ns,173636
spello,cell_area_um2,2.11603e+06
spello,core_area_um2,6.83916e+06
spello,die_area_um2,6.95632e+06
spello,excepted_endpoints,596
spello,exceptions,17
spello,hold_slack_ns,0.042237
spello,max_delays_ns,37.692
spello,period_ns,7.692
spello,power_mw,130.411
spello,setup_slack_ns,0.479755
spello,synth_cells,87040
spello,timed_endpoints,153329
spello,wire_length_um,7.18925e+06
spello_eco,bench_candidate_cycles,12154
spello_eco,bench_pixel_stall_cycles,0
spello_eco,bench_power_end_ns,231402
spello_eco,bench_power_start_ns,173636
spello_eco,cell_area_um2,2.1035e+06
spello_eco,core_area_um2,6.83916e+06
spello_eco,die_area_um2,6.95632e+06
spello_eco,excepted_endpoints,598
spello_eco,exceptions,17
spello_eco,hold_slack_ns,0.075931
spello_eco,max_delays_ns,37.692
spello_eco,period_ns,7.692
spello_eco,power_mw,130.545
spello_eco,setup_slack_ns,0.176961
spello_eco,synth_cells,86764
spello_eco,timed_endpoints,153033
spello_eco,wire_length_um,7.09232e+06
