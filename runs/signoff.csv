name,figure,value
cerium_xbar,bench_completion_latency_cycles,6
cerium_xbar,bench_mbytes_per_s,2133.3
cerium_xbar,bench_write_latency_cycles,8
cerium_xbar,cell_area_um2,2.165e+06
cerium_xbar,core_area_um2,4.68602e+06
cerium_xbar,die_area_um2,4.78677e+06
cerium_xbar,excepted_endpoints,6784
cerium_xbar,exceptions,16
cerium_xbar,hold_slack_ns,0.046047
cerium_xbar,max_delays_ns,7.5
cerium_xbar,period_ns,7.5
cerium_xbar,power_mw,145.307
cerium_xbar,setup_slack_ns,0.081863
cerium_xbar,synth_cells,78473
cerium_xbar,timed_endpoints,73800
cerium_xbar,wire_length_um,9.59516e+06
