name,figure,value
cps,bench_lanes,6
cps,bench_overlap_section_cycles,3.0514
cps,cell_area_um2,9428.24
cps,core_area_um2,35434.2
cps,die_area_um2,37182.6
cps,excepted_endpoints,4
cps,exceptions,6
cps,hold_slack_ns,0.004542
cps,max_delays_ns,10.9412
cps,overlap_throughput_ratio,1.01713
cps,period_ns,0.941176
cps,power_mw,110.535
cps,setup_slack_ns,0.00512
cps,synth_cells,58388
cps,timed_endpoints,49678
cps,wire_length_um,512745
