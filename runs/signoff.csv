name,figure,value
scp_port,bench_port_gbps,217.7
scp_port,cell_area_um2,16034.5
scp_port,core_area_um2,24679.6
scp_port,die_area_um2,25021
scp_port,excepted_endpoints,8020
scp_port,exceptions,16
scp_port,hold_slack_ns,0.005045
scp_port,max_delays_ns,4.2701
scp_port,period_ns,0.7407
scp_port,power_mw,62.4886
scp_port,setup_slack_ns,0.026634
scp_port,synth_cells,87324
scp_port,timed_endpoints,138017
scp_port,wire_length_um,660980
scp_top,bench_fanin_gbps,212.82
scp_top,bench_port_gbps,216.49
scp_top,cell_area_um2,30397.5
scp_top,core_area_um2,399851
scp_top,die_area_um2,403276
scp_top,power_mw,1244.06
scp_top,synth_cells,73471
scp_top,wire_length_um,2.29664e+06
