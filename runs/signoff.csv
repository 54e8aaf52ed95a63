name,figure,value
kagera_pnt,bench_burst_cycles,512
kagera_pnt,bench_latency_cycles,11
kagera_pnt,bench_traffic_end_ns,4100
kagera_pnt,bench_traffic_start_ns,1201
kagera_pnt,cell_area_um2,2621.97
kagera_pnt,core_area_um2,221303
kagera_pnt,die_area_um2,222209
kagera_pnt,excepted_endpoints,348
kagera_pnt,exceptions,17
kagera_pnt,hold_slack_ns,0.006746
kagera_pnt,max_delays_ns,10.8888
kagera_pnt,period_ns,0.8888
kagera_pnt,power_mw,592.698
kagera_pnt,setup_slack_ns,0.005543
kagera_pnt,synth_cells,7860
kagera_pnt,timed_endpoints,15462
kagera_pnt,wire_length_um,562035
pnt_partition,bench_burst_cycles,512
pnt_partition,bench_latency_cycles,11
pnt_partition,bench_traffic_end_ns,4100
pnt_partition,bench_traffic_start_ns,1201
pnt_partition,cell_area_um2,4329.69
pnt_partition,core_area_um2,22172.3
pnt_partition,die_area_um2,22324.9
pnt_partition,excepted_endpoints,0
pnt_partition,exceptions,1
pnt_partition,hold_slack_ns,0.005061
pnt_partition,period_ns,0.8888
pnt_partition,power_mw,72.1277
pnt_partition,setup_slack_ns,0.027206
pnt_partition,synth_cells,23427
pnt_partition,timed_endpoints,27876
pnt_partition,wire_length_um,282341
