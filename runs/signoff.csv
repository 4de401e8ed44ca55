name,figure,value
quarter,bench_l1_rate_khz,750
quarter,bench_stub_latency_cycles,18
quarter,cell_area_um2,441387
quarter,core_area_um2,1.36953e+06
quarter,die_area_um2,1.36965e+06
quarter,excepted_endpoints,9374
quarter,exceptions,16
quarter,hold_slack_ns,0.047724
quarter,max_delays_ns,8.333
quarter,period_ns,8.333
quarter,power_mw,15.8949
quarter,setup_slack_ns,0.097226
quarter,synth_cells,22284
quarter,timed_endpoints,19938
quarter,wire_length_um,2.70426e+06
