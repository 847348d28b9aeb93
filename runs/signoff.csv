name,figure,value
pwb,bench_intake_elements_per_cycle,8
pwb,bench_max_resident_latency_cycles,9
pwb,bench_release_elements_per_cycle,8
pwb,bench_resident_latency_cycles,9
pwb,cell_area_um2,12458.9
pwb,core_area_um2,33881.1
pwb,die_area_um2,35522.9
pwb,excepted_endpoints,1574
pwb,exceptions,18
pwb,hold_slack_ns,0.007928
pwb,max_delays_ns,1.176
pwb,period_ns,1.176
pwb,power_mw,103.444
pwb,setup_slack_ns,0.016113
pwb,synth_cells,83338
pwb,timed_endpoints,57168
pwb,wire_length_um,835907
pwb900,bench_intake_elements_per_cycle,8
pwb900,bench_max_resident_latency_cycles,9
pwb900,bench_release_elements_per_cycle,8
pwb900,bench_resident_latency_cycles,9
pwb900,cell_area_um2,12581.3
pwb900,core_area_um2,33881.1
pwb900,die_area_um2,35522.9
pwb900,excepted_endpoints,1662
pwb900,exceptions,18
pwb900,hold_slack_ns,0.009829
pwb900,max_delays_ns,1.111
pwb900,period_ns,1.111
pwb900,power_mw,109.502
pwb900,setup_slack_ns,0.021444
pwb900,synth_cells,84273
pwb900,timed_endpoints,57416
pwb900,wire_length_um,847804
pwb_compact,bench_intake_elements_per_cycle,8
pwb_compact,bench_max_resident_latency_cycles,9
pwb_compact,bench_release_elements_per_cycle,8
pwb_compact,bench_resident_latency_cycles,9
pwb_compact,cell_area_um2,12448.6
pwb_compact,core_area_um2,26923.5
pwb_compact,die_area_um2,28389
pwb_compact,excepted_endpoints,1662
pwb_compact,exceptions,18
pwb_compact,hold_slack_ns,0.010006
pwb_compact,max_delays_ns,1.176
pwb_compact,period_ns,1.176
pwb_compact,power_mw,103.09
pwb_compact,setup_slack_ns,0.020166
pwb_compact,synth_cells,84273
pwb_compact,timed_endpoints,57221
pwb_compact,wire_length_um,826303
pwb_eco1,bench_intake_elements_per_cycle,8
pwb_eco1,bench_max_resident_latency_cycles,9
pwb_eco1,bench_release_elements_per_cycle,8
pwb_eco1,bench_resident_latency_cycles,9
pwb_eco1,cell_area_um2,12626.6
pwb_eco1,core_area_um2,33881.1
pwb_eco1,die_area_um2,35522.9
pwb_eco1,excepted_endpoints,1662
pwb_eco1,exceptions,18
pwb_eco1,hold_slack_ns,0.010031
pwb_eco1,max_delays_ns,1.176
pwb_eco1,period_ns,1.176
pwb_eco1,power_mw,103.533
pwb_eco1,setup_slack_ns,0.014792
pwb_eco1,synth_cells,84273
pwb_eco1,timed_endpoints,57443
pwb_eco1,wire_length_um,857499
