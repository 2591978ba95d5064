name,figure,value
nrx,attempt_cycles_over_budget,-1028
nrx,bench_attempt_cycles,10972
nrx,bench_engines,4
nrx,cell_area_um2,1.51931e+06
nrx,core_area_um2,6.01238e+06
nrx,die_area_um2,6.06997e+06
nrx,die_aspect,1.59959
nrx,excepted_endpoints,724
nrx,exceptions,10
nrx,hold_slack_ns,0.109411
nrx,max_delays_ns,9.6
nrx,period_ns,9.615
nrx,power_mw,200.19
nrx,setup_slack_ns,0.074232
nrx,synth_cells,92320
nrx,timed_endpoints,134440
nrx,wire_length_um,6.88034e+06
