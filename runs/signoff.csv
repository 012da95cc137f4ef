name,figure,value
downy_vqm,bench_deq_per_cycle,1
downy_vqm,bench_enq_per_cycle,1
downy_vqm,bench_grant_per_fabric_cycle,1
downy_vqm,bench_status_latency_cycles,9
downy_vqm,cell_area_um2,10852.1
downy_vqm,core_area_um2,39121.1
downy_vqm,die_area_um2,40033.2
downy_vqm,excepted_endpoints,260
downy_vqm,exceptions,12
downy_vqm,hold_slack_ns,0.008914
downy_vqm,max_delays_ns,1.111
downy_vqm,period_ns,1.111
downy_vqm,power_mw,139.356
downy_vqm,setup_slack_ns,0.123734
downy_vqm,synth_cells,56295
downy_vqm,timed_endpoints,65218
downy_vqm,wire_length_um,560862
