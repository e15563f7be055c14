name,figure,value
kcbf-eco1,bench_lanes,2
kcbf-eco1,bench_latency_cycles,6.5
kcbf-eco1,bench_transform_cycles,22528
kcbf-eco1,cell_area_um2,652435
kcbf-eco1,core_area_um2,2.91795e+06
kcbf-eco1,die_area_um2,5.85253e+06
kcbf-eco1,excepted_endpoints,5668
kcbf-eco1,exceptions,17
kcbf-eco1,hold_slack_ns,0.078697
kcbf-eco1,max_delays_ns,50
kcbf-eco1,period_ns,10
kcbf-eco1,power_mw,90.0565
kcbf-eco1,setup_slack_ns,1.13089
kcbf-eco1,synth_cells,38200
kcbf-eco1,timed_endpoints,22002
kcbf-eco1,wire_length_um,2.51635e+06
kcbf-eco2,bench_lanes,2
kcbf-eco2,bench_latency_cycles,6.5
kcbf-eco2,bench_transform_cycles,22528
kcbf-eco2,cell_area_um2,659097
kcbf-eco2,core_area_um2,2.91795e+06
kcbf-eco2,die_area_um2,5.85253e+06
kcbf-eco2,excepted_endpoints,5672
kcbf-eco2,exceptions,17
kcbf-eco2,hold_slack_ns,0.078397
kcbf-eco2,max_delays_ns,50
kcbf-eco2,period_ns,10
kcbf-eco2,power_mw,90.0619
kcbf-eco2,setup_slack_ns,1.13089
kcbf-eco2,synth_cells,38195
kcbf-eco2,timed_endpoints,22002
kcbf-eco2,wire_length_um,2.53976e+06
kcbf-layout,bench_lanes,2
kcbf-layout,bench_latency_cycles,6.5
kcbf-layout,bench_transform_cycles,22528
kcbf-layout,cell_area_um2,652435
kcbf-layout,core_area_um2,2.91795e+06
kcbf-layout,die_area_um2,5.85253e+06
kcbf-layout,excepted_endpoints,5668
kcbf-layout,exceptions,17
kcbf-layout,hold_slack_ns,0.078697
kcbf-layout,max_delays_ns,50
kcbf-layout,period_ns,10
kcbf-layout,power_mw,90.0565
kcbf-layout,setup_slack_ns,1.13089
kcbf-layout,synth_cells,38200
kcbf-layout,timed_endpoints,22002
kcbf-layout,wire_length_um,2.51635e+06
kcbf125,bench_lanes,2
kcbf125,bench_latency_cycles,6.5
kcbf125,bench_transform_cycles,22528
kcbf125,cell_area_um2,678145
kcbf125,core_area_um2,2.91795e+06
kcbf125,die_area_um2,5.85253e+06
kcbf125,excepted_endpoints,5680
kcbf125,exceptions,17
kcbf125,hold_slack_ns,0.055318
kcbf125,max_delays_ns,80
kcbf125,period_ns,8
kcbf125,power_mw,109.414
kcbf125,setup_slack_ns,0.493861
kcbf125,synth_cells,38566
kcbf125,timed_endpoints,22368
kcbf125,wire_length_um,2.55391e+06
kcbf14,bench_lanes,2
kcbf14,bench_latency_cycles,6.5
kcbf14,bench_transform_cycles,22528
kcbf14,cell_area_um2,661450
kcbf14,core_area_um2,2.91795e+06
kcbf14,die_area_um2,5.85253e+06
kcbf14,excepted_endpoints,5684
kcbf14,exceptions,17
kcbf14,hold_slack_ns,0.068706
kcbf14,max_delays_ns,50
kcbf14,period_ns,10
kcbf14,power_mw,90.1129
kcbf14,setup_slack_ns,1.61209
kcbf14,synth_cells,38282
kcbf14,timed_endpoints,22034
kcbf14,wire_length_um,2.42602e+06
kcbfc,bench_lanes,2
kcbfc,bench_latency_cycles,6.5
kcbfc,bench_transform_cycles,22528
kcbfc,cell_area_um2,658567
kcbfc,core_area_um2,2.33539e+06
kcbfc,die_area_um2,5.0176e+06
kcbfc,excepted_endpoints,5684
kcbfc,exceptions,17
kcbfc,hold_slack_ns,0.081787
kcbfc,max_delays_ns,50
kcbfc,period_ns,10
kcbfc,power_mw,87.5468
kcbfc,setup_slack_ns,1.60786
kcbfc,synth_cells,38282
kcbfc,timed_endpoints,22034
kcbfc,wire_length_um,2.32647e+06
