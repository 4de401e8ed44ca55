name,figure,value
correlator,bench_l1_rate_khz,750
correlator,bench_stub_latency_cycles,18
correlator,cell_area_um2,410450
correlator,core_area_um2,1.32451e+07
correlator,die_area_um2,1.32451e+07
correlator,excepted_endpoints,7816
correlator,exceptions,16
correlator,hold_slack_ns,0.056371
correlator,max_delays_ns,8.333
correlator,period_ns,8.333
correlator,power_mw,85.76
correlator,setup_slack_ns,0
correlator,synth_cells,11397
correlator,timed_endpoints,28528
correlator,wire_length_um,5.53113e+06
quarter,bench_l1_rate_khz,750
quarter,bench_stub_latency_cycles,18
quarter,cell_area_um2,452172
quarter,core_area_um2,1.39199e+06
quarter,die_area_um2,1.3921e+06
quarter,excepted_endpoints,6902
quarter,exceptions,16
quarter,hold_slack_ns,0.04249
quarter,max_delays_ns,8.333
quarter,period_ns,8.333
quarter,power_mw,17.2957
quarter,setup_slack_ns,0.498005
quarter,synth_cells,22383
quarter,timed_endpoints,20970
quarter,wire_length_um,2.46557e+06
