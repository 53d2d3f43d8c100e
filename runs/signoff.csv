name,figure,value
oduxc,bench_client_gbps,102.775
oduxc,bench_port_gbps,127.5
oduxc,bench_traffic_end_ns,40935.3
oduxc,bench_traffic_start_ns,36120.7
oduxc,cell_area_um2,11053.1
oduxc,core_area_um2,421889
oduxc,die_area_um2,424369
oduxc,excepted_endpoints,954
oduxc,exceptions,18
oduxc,hold_slack_ns,-0.052618
oduxc,max_delays_ns,1.54
oduxc,period_ns,0.94118
oduxc,power_mw,240.146
oduxc,setup_slack_ns,-0.44423
oduxc,synth_cells,18692
oduxc,timed_endpoints,33396
oduxc,wire_length_um,2.89752e+06
oduxc_port,bench_client_gbps,102.775
oduxc_port,bench_port_gbps,127.5
oduxc_port,bench_traffic_end_ns,40935.3
oduxc_port,bench_traffic_start_ns,36120.7
oduxc_port,cell_area_um2,22535.9
oduxc_port,core_area_um2,34435.6
oduxc_port,die_area_um2,34972.6
oduxc_port,excepted_endpoints,34060
oduxc_port,exceptions,22
oduxc_port,hold_slack_ns,0.000996
oduxc_port,max_delays_ns,0.94
oduxc_port,period_ns,0.94118
oduxc_port,power_mw,42.4821
oduxc_port,setup_slack_ns,0.006183
oduxc_port,synth_cells,111289
oduxc_port,timed_endpoints,149794
oduxc_port,wire_length_um,1.0415e+06
