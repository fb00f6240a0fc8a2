name,figure,value
ufd_tile,bench_round_cycles_max,202
ufd_tile,cell_area_um2,3926.04
ufd_tile,core_area_um2,6659.85
ufd_tile,die_area_um2,7018.52
ufd_tile,excepted_endpoints,56
ufd_tile,exceptions,6
ufd_tile,hold_slack_ns,0.007299
ufd_tile,max_delays_ns,1.25
ufd_tile,period_ns,1.25
ufd_tile,power_mw,0.706516
ufd_tile,setup_slack_ns,0.01211
ufd_tile,synth_cells,24862
ufd_tile,timed_endpoints,12948
ufd_tile,wire_length_um,248826
ufd_top,bench_round_cycles_max,202
ufd_top,cell_area_um2,2208.4
ufd_top,core_area_um2,97222.9
ufd_top,die_area_um2,98249.1
ufd_top,excepted_endpoints,1488
ufd_top,exceptions,9
ufd_top,hold_slack_ns,0.011503
ufd_top,max_delays_ns,11.25
ufd_top,period_ns,1.25
ufd_top,power_mw,15.0944
ufd_top,setup_slack_ns,0.051986
ufd_top,synth_cells,9503
ufd_top,timed_endpoints,27694
ufd_top,wire_length_um,238435
