name,figure,value
pcl,bench_latency_cycles,17
pcl,bench_peak_from_ns,914272
pcl,bench_peak_to_ns,946144
pcl,bench_throughput_mpps,124.98
pcl,cell_area_um2,1.02646e+06
pcl,core_area_um2,5.48345e+06
pcl,die_area_um2,5.59731e+06
pcl,excepted_endpoints,365
pcl,exceptions,16
pcl,hold_slack_ns,0.109078
pcl,latency_spread_cycles,0
pcl,max_delays_ns,8
pcl,period_ns,8
pcl,power_mw,337.938
pcl,setup_slack_ns,0.116009
pcl,synth_cells,28782
pcl,timed_endpoints,75396
pcl,wire_length_um,7.71205e+06
pcl-eco1,bench_latency_cycles,17
pcl-eco1,bench_peak_from_ns,914400
pcl-eco1,bench_peak_to_ns,946272
pcl-eco1,bench_throughput_mpps,124.98
pcl-eco1,cell_area_um2,1.02449e+06
pcl-eco1,core_area_um2,5.48345e+06
pcl-eco1,die_area_um2,5.59731e+06
pcl-eco1,excepted_endpoints,365
pcl-eco1,exceptions,16
pcl-eco1,hold_slack_ns,0.079988
pcl-eco1,latency_spread_cycles,0
pcl-eco1,max_delays_ns,8
pcl-eco1,period_ns,8
pcl-eco1,power_mw,336.109
pcl-eco1,setup_slack_ns,0.077528
pcl-eco1,synth_cells,28942
pcl-eco1,timed_endpoints,75693
pcl-eco1,wire_length_um,7.70322e+06
pcl-s1,bench_latency_cycles,17
pcl-s1,bench_peak_from_ns,959336
pcl-s1,bench_peak_to_ns,991208
pcl-s1,bench_throughput_mpps,124.98
pcl-s1,cell_area_um2,686647
pcl-s1,core_area_um2,3.27308e+06
pcl-s1,die_area_um2,3.35436e+06
pcl-s1,excepted_endpoints,365
pcl-s1,exceptions,16
pcl-s1,hold_slack_ns,0.082459
pcl-s1,latency_spread_cycles,0
pcl-s1,max_delays_ns,8
pcl-s1,period_ns,8
pcl-s1,power_mw,203.315
pcl-s1,setup_slack_ns,0.11584
pcl-s1,synth_cells,20408
pcl-s1,timed_endpoints,49548
pcl-s1,wire_length_um,4.81989e+06
