name,figure,value
cps,bench_lanes,6
cps,bench_overlap_section_cycles,3.0514
cps,cell_area_um2,9365.4
cps,core_area_um2,35434.2
cps,die_area_um2,37182.6
cps,excepted_endpoints,4
cps,exceptions,6
cps,hold_slack_ns,0.003219
cps,max_delays_ns,10.9412
cps,overlap_throughput_ratio,1.01713
cps,period_ns,0.941176
cps,power_mw,110.883
cps,setup_slack_ns,0.010116
cps,synth_cells,58310
cps,timed_endpoints,49684
cps,wire_length_um,510940
cps_eco,bench_lanes,6
cps_eco,bench_overlap_section_cycles,3.0514
cps_eco,cell_area_um2,9400.25
cps_eco,core_area_um2,35434.2
cps_eco,die_area_um2,37182.6
cps_eco,excepted_endpoints,4
cps_eco,exceptions,6
cps_eco,hold_slack_ns,0.003825
cps_eco,max_delays_ns,10.9412
cps_eco,overlap_throughput_ratio,1.01713
cps_eco,period_ns,0.941176
cps_eco,power_mw,110.9
cps_eco,setup_slack_ns,0.010195
cps_eco,synth_cells,58491
cps_eco,timed_endpoints,49684
cps_eco,wire_length_um,515803
