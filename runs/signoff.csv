name,figure,value
kcbf-layout,bench_lanes,2
kcbf-layout,bench_latency_cycles,6.5
kcbf-layout,bench_transform_cycles,22528
kcbf-layout,cell_area_um2,666086
kcbf-layout,core_area_um2,2.91795e+06
kcbf-layout,die_area_um2,5.85253e+06
kcbf-layout,excepted_endpoints,5674
kcbf-layout,exceptions,17
kcbf-layout,hold_slack_ns,0.087904
kcbf-layout,max_delays_ns,50
kcbf-layout,period_ns,10
kcbf-layout,power_mw,89.725
kcbf-layout,setup_slack_ns,0.117956
kcbf-layout,synth_cells,38223
kcbf-layout,timed_endpoints,22056
kcbf-layout,wire_length_um,2.52212e+06
