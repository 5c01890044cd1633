name,figure,value
murrelet_rse,bench_config_write_packets,69
murrelet_rse,bench_credit_packet_cycles,17
murrelet_rse,bench_packet_cycles,17
murrelet_rse,cell_area_um2,20723.8
murrelet_rse,core_area_um2,51231.8
murrelet_rse,die_area_um2,54675
murrelet_rse,excepted_endpoints,1396
murrelet_rse,exceptions,40
murrelet_rse,hold_slack_ns,-0.014781
murrelet_rse,max_delays_ns,14.25
murrelet_rse,period_ns,1
murrelet_rse,power_mw,135.484
murrelet_rse,setup_slack_ns,-0.143551
murrelet_rse,synth_cells,97322
murrelet_rse,timed_endpoints,192494
murrelet_rse,wire_length_um,1.2852e+06
