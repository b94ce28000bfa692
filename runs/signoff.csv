name,figure,value
rake_rx,bench_symbol_cycles,84
rake_rx,cell_area_um2,1.34255e+06
rake_rx,core_area_um2,6.47758e+06
rake_rx,die_area_um2,6.58708e+06
rake_rx,excepted_endpoints,13458
rake_rx,exceptions,14
rake_rx,hold_slack_ns,0.133886
rake_rx,max_delays_ns,9.688
rake_rx,period_ns,9.688
rake_rx,power_mw,164.051
rake_rx,setup_slack_ns,0.213822
rake_rx,synth_cells,88994
rake_rx,timed_endpoints,109865
rake_rx,wire_length_um,6.66274e+06
