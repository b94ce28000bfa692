name,figure,value
rake_rx,bench_symbol_cycles,84
rake_rx,cell_area_um2,1.33611e+06
rake_rx,core_area_um2,6.47461e+06
rake_rx,die_area_um2,6.58408e+06
rake_rx,excepted_endpoints,13466
rake_rx,exceptions,14
rake_rx,hold_slack_ns,0.113982
rake_rx,max_delays_ns,9.688
rake_rx,period_ns,9.688
rake_rx,power_mw,164.379
rake_rx,setup_slack_ns,0.146334
rake_rx,synth_cells,88429
rake_rx,timed_endpoints,109957
rake_rx,wire_length_um,6.63565e+06
