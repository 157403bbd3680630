name,figure,value
client_pair,bench_client_mbaud,1250.01
client_pair,bench_odu_gbps,14.719
client_pair,cell_area_um2,456149
client_pair,core_area_um2,1.0243e+06
client_pair,die_area_um2,1.05261e+06
client_pair,excepted_endpoints,5260
client_pair,exceptions,16
client_pair,hold_slack_ns,0.024598
client_pair,max_delays_ns,64.691
client_pair,period_ns,8.695
client_pair,power_mw,27.8598
client_pair,setup_slack_ns,0.948323
client_pair,synth_cells,26945
client_pair,timed_endpoints,17616
client_pair,wire_length_um,1.15075e+06
