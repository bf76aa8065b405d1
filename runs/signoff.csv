name,figure,value
pcl,bench_latency_cycles,17
pcl,bench_throughput_mpps,124.98
pcl,cell_area_um2,1.01928e+06
pcl,core_area_um2,6.87489e+06
pcl,die_area_um2,6.99244e+06
pcl,excepted_endpoints,364
pcl,exceptions,15
pcl,hold_slack_ns,0.068395
pcl,latency_spread_cycles,0
pcl,max_delays_ns,8
pcl,period_ns,8
pcl,power_mw,142.149
pcl,setup_slack_ns,0.08814
pcl,synth_cells,28851
pcl,timed_endpoints,75402
pcl,wire_length_um,7.49931e+06
