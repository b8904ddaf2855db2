name,figure,value
rubythroat,bench_cycles,31836
rubythroat,bench_cycles_per_event,2
rubythroat,bench_cycles_per_spike,16
rubythroat,bench_extract_latency,4
rubythroat,bench_heap_slot,2
rubythroat,bench_idle_end_ns,339037
rubythroat,bench_idle_start_ns,312369
rubythroat,bench_ingress_latency,7
rubythroat,bench_load_end_ns,303808
rubythroat,bench_load_start_ns,249192
rubythroat,cell_area_um2,537941
rubythroat,core_area_um2,5.08183e+06
rubythroat,die_area_um2,5.21661e+06
rubythroat,die_aspect_ratio,1.99838
rubythroat,excepted_endpoints,9820
rubythroat,exceptions,16
rubythroat,hold_slack_ns,0.069596
rubythroat,max_delays_ns,13.333
rubythroat,period_ns,13.333
rubythroat,power_mw,90.041
rubythroat,setup_slack_ns,0.003698
rubythroat,synth_cells,38370
rubythroat,timed_endpoints,30816
rubythroat,wire_length_um,3.1108e+06
