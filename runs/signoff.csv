name,figure,value
kohala_ob,bench_alternating_orders_per_cycle,1
kohala_ob,bench_cycles,10353
kohala_ob,bench_report_latency_cycles,7
kohala_ob,bench_same_instrument_orders_per_cycle,0.503
kohala_ob,cell_area_um2,9576.23
kohala_ob,core_area_um2,30337.6
kohala_ob,die_area_um2,31901.5
kohala_ob,excepted_endpoints,1244
kohala_ob,exceptions,8
kohala_ob,hold_slack_ns,0.0093
kohala_ob,max_delays_ns,1.111
kohala_ob,period_ns,1.111
kohala_ob,power_mw,117.67
kohala_ob,setup_slack_ns,0.05254
kohala_ob,synth_cells,52848
kohala_ob,timed_endpoints,50326
kohala_ob,wire_length_um,485787
kohala_ob_1g,bench_alternating_orders_per_cycle,1
kohala_ob_1g,bench_cycles,11015
kohala_ob_1g,bench_report_latency_cycles,7
kohala_ob_1g,bench_same_instrument_orders_per_cycle,0.503
kohala_ob_1g,cell_area_um2,9647.8
kohala_ob_1g,core_area_um2,30337.6
kohala_ob_1g,die_area_um2,31901.5
kohala_ob_1g,excepted_endpoints,1244
kohala_ob_1g,exceptions,8
kohala_ob_1g,hold_slack_ns,0.015107
kohala_ob_1g,max_delays_ns,2.111
kohala_ob_1g,period_ns,1
kohala_ob_1g,power_mw,130.231
kohala_ob_1g,setup_slack_ns,0.037019
kohala_ob_1g,synth_cells,52155
kohala_ob_1g,timed_endpoints,50326
kohala_ob_1g,wire_length_um,480762
kohala_ob_1g_eco1,bench_alternating_orders_per_cycle,1
kohala_ob_1g_eco1,bench_cycles,11015
kohala_ob_1g_eco1,bench_report_latency_cycles,7
kohala_ob_1g_eco1,bench_same_instrument_orders_per_cycle,0.503
kohala_ob_1g_eco1,cell_area_um2,9647.89
kohala_ob_1g_eco1,core_area_um2,30337.6
kohala_ob_1g_eco1,die_area_um2,31901.5
kohala_ob_1g_eco1,excepted_endpoints,1244
kohala_ob_1g_eco1,exceptions,8
kohala_ob_1g_eco1,hold_slack_ns,0.015107
kohala_ob_1g_eco1,max_delays_ns,2.111
kohala_ob_1g_eco1,period_ns,1
kohala_ob_1g_eco1,power_mw,130.231
kohala_ob_1g_eco1,setup_slack_ns,0.037019
kohala_ob_1g_eco1,synth_cells,51897
kohala_ob_1g_eco1,timed_endpoints,50326
kohala_ob_1g_eco1,wire_length_um,480765
kohala_ob_c,bench_alternating_orders_per_cycle,1
kohala_ob_c,bench_cycles,10353
kohala_ob_c,bench_report_latency_cycles,7
kohala_ob_c,bench_same_instrument_orders_per_cycle,0.503
kohala_ob_c,cell_area_um2,9720.84
kohala_ob_c,core_area_um2,26817.9
kohala_ob_c,die_area_um2,28290.3
kohala_ob_c,excepted_endpoints,1244
kohala_ob_c,exceptions,8
kohala_ob_c,hold_slack_ns,0.01641
kohala_ob_c,max_delays_ns,1.111
kohala_ob_c,period_ns,1.111
kohala_ob_c,power_mw,117.905
kohala_ob_c,setup_slack_ns,0.042794
kohala_ob_c,synth_cells,53002
kohala_ob_c,timed_endpoints,50326
kohala_ob_c,wire_length_um,483914
kohala_ob_c_lp,bench_alternating_orders_per_cycle,1
kohala_ob_c_lp,bench_cycles,10353
kohala_ob_c_lp,bench_report_latency_cycles,7
kohala_ob_c_lp,bench_same_instrument_orders_per_cycle,0.503
kohala_ob_c_lp,cell_area_um2,9732.67
kohala_ob_c_lp,core_area_um2,26817.9
kohala_ob_c_lp,die_area_um2,28290.3
kohala_ob_c_lp,excepted_endpoints,1244
kohala_ob_c_lp,exceptions,8
kohala_ob_c_lp,hold_slack_ns,0.01276
kohala_ob_c_lp,logic_power_mw,8.21138
kohala_ob_c_lp,max_delays_ns,1.111
kohala_ob_c_lp,period_ns,1.111
kohala_ob_c_lp,power_mw,117.404
kohala_ob_c_lp,setup_slack_ns,0.054516
kohala_ob_c_lp,synth_cells,50742
kohala_ob_c_lp,timed_endpoints,50478
kohala_ob_c_lp,wire_length_um,477899
kohala_ob_eco1,bench_alternating_orders_per_cycle,1
kohala_ob_eco1,bench_cycles,10353
kohala_ob_eco1,bench_report_latency_cycles,7
kohala_ob_eco1,bench_same_instrument_orders_per_cycle,0.503
kohala_ob_eco1,cell_area_um2,9576.32
kohala_ob_eco1,core_area_um2,30337.6
kohala_ob_eco1,die_area_um2,31901.5
kohala_ob_eco1,excepted_endpoints,1244
kohala_ob_eco1,exceptions,8
kohala_ob_eco1,hold_slack_ns,0.0093
kohala_ob_eco1,max_delays_ns,1.111
kohala_ob_eco1,period_ns,1.111
kohala_ob_eco1,power_mw,117.67
kohala_ob_eco1,setup_slack_ns,0.05254
kohala_ob_eco1,synth_cells,53002
kohala_ob_eco1,timed_endpoints,50326
kohala_ob_eco1,wire_length_um,485787
