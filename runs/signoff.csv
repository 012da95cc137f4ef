name,figure,value
downy_vqm,bench_deq_per_cycle,1
downy_vqm,bench_enq_per_cycle,1
downy_vqm,bench_grant_per_fabric_cycle,1
downy_vqm,bench_status_latency_cycles,9
downy_vqm,cell_area_um2,10897.8
downy_vqm,core_area_um2,39121.1
downy_vqm,die_area_um2,40033.2
downy_vqm,excepted_endpoints,260
downy_vqm,exceptions,11
downy_vqm,hold_slack_ns,0.008868
downy_vqm,max_delays_ns,1.111
downy_vqm,period_ns,1.111
downy_vqm,power_mw,139.03
downy_vqm,setup_slack_ns,0.127487
downy_vqm,synth_cells,56653
downy_vqm,timed_endpoints,81099
downy_vqm,wire_length_um,548669
downy_vqm-eco,bench_deq_per_cycle,1
downy_vqm-eco,bench_enq_per_cycle,1
downy_vqm-eco,bench_grant_per_fabric_cycle,1
downy_vqm-eco,bench_status_latency_cycles,9
downy_vqm-eco,cell_area_um2,10937.7
downy_vqm-eco,core_area_um2,39121.1
downy_vqm-eco,die_area_um2,40033.2
downy_vqm-eco,excepted_endpoints,260
downy_vqm-eco,exceptions,11
downy_vqm-eco,hold_slack_ns,0.008867
downy_vqm-eco,max_delays_ns,1.111
downy_vqm-eco,period_ns,1.111
downy_vqm-eco,power_mw,139.035
downy_vqm-eco,setup_slack_ns,0.127549
downy_vqm-eco,synth_cells,56220
downy_vqm-eco,timed_endpoints,81099
downy_vqm-eco,wire_length_um,551512
downy_vqm_1100,bench_deq_per_cycle,1
downy_vqm_1100,bench_enq_per_cycle,1
downy_vqm_1100,bench_grant_per_fabric_cycle,1
downy_vqm_1100,bench_status_latency_cycles,9
downy_vqm_1100,cell_area_um2,11075.6
downy_vqm_1100,core_area_um2,39121.1
downy_vqm_1100,die_area_um2,40033.2
downy_vqm_1100,excepted_endpoints,260
downy_vqm_1100,exceptions,11
downy_vqm_1100,hold_slack_ns,0.007036
downy_vqm_1100,max_delays_ns,0.909
downy_vqm_1100,period_ns,0.909
downy_vqm_1100,power_mw,170.919
downy_vqm_1100,setup_slack_ns,0.042901
downy_vqm_1100,synth_cells,59415
downy_vqm_1100,timed_endpoints,81099
downy_vqm_1100,wire_length_um,610892
downy_vqm_lp,bench_deq_per_cycle,1
downy_vqm_lp,bench_enq_per_cycle,1
downy_vqm_lp,bench_grant_per_fabric_cycle,1
downy_vqm_lp,bench_status_latency_cycles,9
downy_vqm_lp,cell_area_um2,10929.7
downy_vqm_lp,core_area_um2,39121.1
downy_vqm_lp,die_area_um2,40033.2
downy_vqm_lp,excepted_endpoints,260
downy_vqm_lp,exceptions,11
downy_vqm_lp,hold_slack_ns,0.007813
downy_vqm_lp,max_delays_ns,1.111
downy_vqm_lp,period_ns,1.111
downy_vqm_lp,power_mw,70.9892
downy_vqm_lp,setup_slack_ns,0.142894
downy_vqm_lp,synth_cells,56826
downy_vqm_lp,timed_endpoints,81163
downy_vqm_lp,wire_length_um,578480
downy_vqm_lp-pause,bench_deq_per_cycle,1
downy_vqm_lp-pause,bench_enq_per_cycle,1
downy_vqm_lp-pause,bench_grant_per_fabric_cycle,1
downy_vqm_lp-pause,bench_status_latency_cycles,9
downy_vqm_lp-pause,cell_area_um2,10979.9
downy_vqm_lp-pause,core_area_um2,39121.1
downy_vqm_lp-pause,die_area_um2,40033.2
downy_vqm_lp-pause,excepted_endpoints,260
downy_vqm_lp-pause,exceptions,11
downy_vqm_lp-pause,hold_slack_ns,0.009351
downy_vqm_lp-pause,max_delays_ns,1.111
downy_vqm_lp-pause,period_ns,1.111
downy_vqm_lp-pause,power_mw,70.5437
downy_vqm_lp-pause,setup_slack_ns,0.083272
downy_vqm_lp-pause,synth_cells,56453
downy_vqm_lp-pause,timed_endpoints,81393
downy_vqm_lp-pause,wire_length_um,585976
downy_vqm_lp-spares,bench_deq_per_cycle,1
downy_vqm_lp-spares,bench_enq_per_cycle,1
downy_vqm_lp-spares,bench_grant_per_fabric_cycle,1
downy_vqm_lp-spares,bench_status_latency_cycles,9
downy_vqm_lp-spares,cell_area_um2,10979.9
downy_vqm_lp-spares,core_area_um2,39121.1
downy_vqm_lp-spares,die_area_um2,40033.2
downy_vqm_lp-spares,excepted_endpoints,260
downy_vqm_lp-spares,exceptions,11
downy_vqm_lp-spares,hold_slack_ns,0.009351
downy_vqm_lp-spares,max_delays_ns,1.111
downy_vqm_lp-spares,period_ns,1.111
downy_vqm_lp-spares,power_mw,70.5429
downy_vqm_lp-spares,setup_slack_ns,0.083272
downy_vqm_lp-spares,synth_cells,56826
downy_vqm_lp-spares,timed_endpoints,81391
downy_vqm_lp-spares,wire_length_um,585599
downy_vqm_rect,bench_deq_per_cycle,1
downy_vqm_rect,bench_enq_per_cycle,1
downy_vqm_rect,bench_grant_per_fabric_cycle,1
downy_vqm_rect,bench_status_latency_cycles,9
downy_vqm_rect,cell_area_um2,10935.9
downy_vqm_rect,core_area_um2,29523.9
downy_vqm_rect,die_area_um2,30317.1
downy_vqm_rect,excepted_endpoints,260
downy_vqm_rect,exceptions,11
downy_vqm_rect,hold_slack_ns,0.008881
downy_vqm_rect,max_delays_ns,1.111
downy_vqm_rect,period_ns,1.111
downy_vqm_rect,power_mw,70.7521
downy_vqm_rect,setup_slack_ns,0.062869
downy_vqm_rect,synth_cells,56330
downy_vqm_rect,timed_endpoints,81451
downy_vqm_rect,wire_length_um,561954
