name,figure,value
oam_egress,bench_words_per_cycle,1
oam_egress,cell_area_um2,2543.64
oam_egress,core_area_um2,136843
oam_egress,die_area_um2,138087
oam_egress,excepted_endpoints,214
oam_egress,exceptions,11
oam_egress,hold_slack_ns,0.00326
oam_egress,max_delays_ns,0.5
oam_egress,multicycles,3
oam_egress,period_ns,1
oam_egress,power_mw,468.199
oam_egress,setup_slack_ns,0.008266
oam_egress,synth_cells,6703
oam_egress,timed_endpoints,26984
oam_egress,wire_length_um,322443
oam_egress128,bench_words_per_cycle,1
oam_egress128,cell_area_um2,2702.51
oam_egress128,core_area_um2,174687
oam_egress128,die_area_um2,176097
oam_egress128,excepted_endpoints,214
oam_egress128,exceptions,10
oam_egress128,hold_slack_ns,0.005064
oam_egress128,max_delays_ns,0.5
oam_egress128,multicycles,3
oam_egress128,period_ns,1
oam_egress128,power_mw,499.193
oam_egress128,setup_slack_ns,0.009685
oam_egress128,synth_cells,6790
oam_egress128,timed_endpoints,27000
oam_egress128,wire_length_um,346790
oam_egress_eco,bench_words_per_cycle,1
oam_egress_eco,cell_area_um2,2499.22
oam_egress_eco,core_area_um2,136843
oam_egress_eco,die_area_um2,138087
oam_egress_eco,excepted_endpoints,20
oam_egress_eco,exceptions,9
oam_egress_eco,hold_slack_ns,0.006171
oam_egress_eco,max_delays_ns,0.5
oam_egress_eco,multicycles,3
oam_egress_eco,period_ns,1
oam_egress_eco,power_mw,466.017
oam_egress_eco,setup_slack_ns,0.003714
oam_egress_eco,synth_cells,6734
oam_egress_eco,timed_endpoints,26952
oam_egress_eco,wire_length_um,322246
oam_group,bench_cycles,1169
oam_group,bench_words_per_cycle,1
oam_group,cell_area_um2,6924.73
oam_group,core_area_um2,12573.4
oam_group,die_area_um2,13062.4
oam_group,excepted_endpoints,0
oam_group,exceptions,4
oam_group,hold_slack_ns,0.008239
oam_group,period_ns,1
oam_group,power_mw,57.6546
oam_group,setup_slack_ns,0.008978
oam_group,synth_cells,36172
oam_group,timed_endpoints,33304
oam_group,wire_length_um,339771
oam_group128,bench_cycles,1920
oam_group128,bench_words_per_cycle,1
oam_group128,cell_area_um2,9845.61
oam_group128,core_area_um2,16593.8
oam_group128,die_area_um2,17155
oam_group128,excepted_endpoints,0
oam_group128,exceptions,4
oam_group128,hold_slack_ns,0.006694
oam_group128,period_ns,1
oam_group128,power_mw,61.4847
oam_group128,setup_slack_ns,0.006264
oam_group128,synth_cells,52096
oam_group128,timed_endpoints,41612
oam_group128,wire_length_um,578380
oam_group_eco,bench_cycles,1169
oam_group_eco,bench_words_per_cycle,1
oam_group_eco,cell_area_um2,6825.36
oam_group_eco,core_area_um2,12573.4
oam_group_eco,die_area_um2,13062.4
oam_group_eco,excepted_endpoints,0
oam_group_eco,exceptions,4
oam_group_eco,hold_slack_ns,0.008072
oam_group_eco,period_ns,1
oam_group_eco,power_mw,57.3933
oam_group_eco,setup_slack_ns,0.011344
oam_group_eco,synth_cells,36007
oam_group_eco,timed_endpoints,33028
oam_group_eco,wire_length_um,324664
