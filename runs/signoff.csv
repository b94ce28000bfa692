name,figure,value
rake_rx,bench_symbol_cycles,84
rake_rx,cell_area_um2,1.3552e+06
rake_rx,core_area_um2,6.48055e+06
rake_rx,die_area_um2,6.59008e+06
rake_rx,excepted_endpoints,13458
rake_rx,exceptions,14
rake_rx,hold_slack_ns,0.110304
rake_rx,max_delays_ns,9.688
rake_rx,period_ns,9.688
rake_rx,power_mw,164.797
rake_rx,setup_slack_ns,0.349315
rake_rx,synth_cells,89341
rake_rx,timed_endpoints,110173
rake_rx,wire_length_um,6.57874e+06
