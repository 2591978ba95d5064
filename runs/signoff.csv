name,figure,value
nrx,attempt_cycles_over_budget,-1028
nrx,bench_attempt_cycles,10972
nrx,bench_engines,4
nrx,cell_area_um2,1.61054e+06
nrx,core_area_um2,5.68158e+06
nrx,die_area_um2,5.73882e+06
nrx,excepted_endpoints,736
nrx,exceptions,12
nrx,hold_slack_ns,-0.097327
nrx,max_delays_ns,9.6
nrx,period_ns,9.615
nrx,power_mw,204.555
nrx,setup_slack_ns,-4.4001
nrx,synth_cells,84351
nrx,timed_endpoints,134109
nrx,wire_length_um,1.28667e+07
