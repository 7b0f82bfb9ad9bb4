name,figure,value
ocotillo_xcvr,bench_line_cycles_per_word,4
ocotillo_xcvr,bench_rx_latency_cycles,6
ocotillo_xcvr,cell_area_um2,595319
ocotillo_xcvr,core_area_um2,1.65213e+06
ocotillo_xcvr,die_area_um2,1.69255e+06
ocotillo_xcvr,excepted_endpoints,1942
ocotillo_xcvr,exceptions,30
ocotillo_xcvr,hold_slack_ns,0.10276
ocotillo_xcvr,max_delays_ns,23.284
ocotillo_xcvr,period_ns,7.142
ocotillo_xcvr,power_mw,45.601
ocotillo_xcvr,setup_slack_ns,0.142281
ocotillo_xcvr,synth_cells,31821
ocotillo_xcvr,timed_endpoints,40531
ocotillo_xcvr,wire_length_um,1.88019e+06
ocotillo_xcvr_156,bench_line_cycles_per_word,4
ocotillo_xcvr_156,bench_rx_latency_cycles,6
ocotillo_xcvr_156,cell_area_um2,679522
ocotillo_xcvr_156,core_area_um2,1.65213e+06
ocotillo_xcvr_156,die_area_um2,1.69255e+06
ocotillo_xcvr_156,excepted_endpoints,6238
ocotillo_xcvr_156,exceptions,30
ocotillo_xcvr_156,hold_slack_ns,0.097949
ocotillo_xcvr_156,max_delays_ns,21.8
ocotillo_xcvr_156,period_ns,6.4
ocotillo_xcvr_156,power_mw,52.9444
ocotillo_xcvr_156,setup_slack_ns,0.120036
ocotillo_xcvr_156,synth_cells,34871
ocotillo_xcvr_156,timed_endpoints,45020
ocotillo_xcvr_156,wire_length_um,2.03269e+06
ocotillo_xcvr_compact,bench_line_cycles_per_word,4
ocotillo_xcvr_compact,bench_rx_latency_cycles,6
ocotillo_xcvr_compact,cell_area_um2,598300
ocotillo_xcvr_compact,core_area_um2,1.4159e+06
ocotillo_xcvr_compact,die_area_um2,1.45333e+06
ocotillo_xcvr_compact,excepted_endpoints,1962
ocotillo_xcvr_compact,exceptions,30
ocotillo_xcvr_compact,hold_slack_ns,0.103462
ocotillo_xcvr_compact,max_delays_ns,23.284
ocotillo_xcvr_compact,period_ns,7.142
ocotillo_xcvr_compact,power_mw,45.6757
ocotillo_xcvr_compact,setup_slack_ns,0.200482
ocotillo_xcvr_compact,synth_cells,32044
ocotillo_xcvr_compact,timed_endpoints,40618
ocotillo_xcvr_compact,wire_length_um,1.79279e+06
ocotillo_xcvr_compact_eco2,bench_line_cycles_per_word,4
ocotillo_xcvr_compact_eco2,bench_rx_latency_cycles,6
ocotillo_xcvr_compact_eco2,cell_area_um2,598300
ocotillo_xcvr_compact_eco2,core_area_um2,1.4159e+06
ocotillo_xcvr_compact_eco2,die_area_um2,1.45333e+06
ocotillo_xcvr_compact_eco2,excepted_endpoints,1962
ocotillo_xcvr_compact_eco2,exceptions,30
ocotillo_xcvr_compact_eco2,hold_slack_ns,0.103501
ocotillo_xcvr_compact_eco2,max_delays_ns,23.284
ocotillo_xcvr_compact_eco2,period_ns,7.142
ocotillo_xcvr_compact_eco2,power_mw,45.6884
ocotillo_xcvr_compact_eco2,setup_slack_ns,0.200793
ocotillo_xcvr_compact_eco2,synth_cells,31869
ocotillo_xcvr_compact_eco2,timed_endpoints,40636
ocotillo_xcvr_compact_eco2,wire_length_um,1.79648e+06
ocotillo_xcvr_eco1,bench_line_cycles_per_word,4
ocotillo_xcvr_eco1,bench_rx_latency_cycles,6
ocotillo_xcvr_eco1,cell_area_um2,596700
ocotillo_xcvr_eco1,core_area_um2,1.65213e+06
ocotillo_xcvr_eco1,die_area_um2,1.69255e+06
ocotillo_xcvr_eco1,excepted_endpoints,1950
ocotillo_xcvr_eco1,exceptions,30
ocotillo_xcvr_eco1,hold_slack_ns,0.102755
ocotillo_xcvr_eco1,max_delays_ns,23.284
ocotillo_xcvr_eco1,period_ns,7.142
ocotillo_xcvr_eco1,power_mw,45.4689
ocotillo_xcvr_eco1,setup_slack_ns,0.139986
ocotillo_xcvr_eco1,synth_cells,32044
ocotillo_xcvr_eco1,timed_endpoints,40585
ocotillo_xcvr_eco1,wire_length_um,1.89324e+06
ocotillo_xcvr_rev3,bench_line_cycles_per_word,4
ocotillo_xcvr_rev3,bench_rx_latency_cycles,6
ocotillo_xcvr_rev3,cell_area_um2,646952
ocotillo_xcvr_rev3,core_area_um2,1.65213e+06
ocotillo_xcvr_rev3,die_area_um2,1.69255e+06
ocotillo_xcvr_rev3,excepted_endpoints,5842
ocotillo_xcvr_rev3,exceptions,30
ocotillo_xcvr_rev3,hold_slack_ns,0.119161
ocotillo_xcvr_rev3,max_delays_ns,23.284
ocotillo_xcvr_rev3,period_ns,7.142
ocotillo_xcvr_rev3,power_mw,47.8122
ocotillo_xcvr_rev3,setup_slack_ns,0.065381
ocotillo_xcvr_rev3,synth_cells,32473
ocotillo_xcvr_rev3,timed_endpoints,43933
ocotillo_xcvr_rev3,wire_length_um,1.96381e+06
