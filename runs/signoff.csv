name,figure,value
correlator,bench_l1_rate_khz,750
correlator,bench_stub_latency_cycles,18
correlator,cell_area_um2,434447
correlator,core_area_um2,1.32451e+07
correlator,die_area_um2,1.32451e+07
correlator,excepted_endpoints,7842
correlator,exceptions,16
correlator,hold_slack_ns,0.067903
correlator,max_delays_ns,8.333
correlator,period_ns,8.333
correlator,power_mw,86.3675
correlator,setup_slack_ns,0
correlator,synth_cells,11427
correlator,timed_endpoints,28598
correlator,wire_length_um,5.54558e+06
correlator_reply_window,bench_l1_rate_khz,750
correlator_reply_window,bench_stub_latency_cycles,18
correlator_reply_window,cell_area_um2,427480
correlator_reply_window,core_area_um2,1.32451e+07
correlator_reply_window,die_area_um2,1.32451e+07
correlator_reply_window,excepted_endpoints,7824
correlator_reply_window,exceptions,16
correlator_reply_window,hold_slack_ns,0.071606
correlator_reply_window,max_delays_ns,8.333
correlator_reply_window,period_ns,8.333
correlator_reply_window,power_mw,84.338
correlator_reply_window,setup_slack_ns,0
correlator_reply_window,synth_cells,11350
correlator_reply_window,timed_endpoints,28539
correlator_reply_window,wire_length_um,5.51926e+06
correlator_spare_cells,bench_l1_rate_khz,750
correlator_spare_cells,bench_stub_latency_cycles,18
correlator_spare_cells,cell_area_um2,435481
correlator_spare_cells,core_area_um2,1.32451e+07
correlator_spare_cells,die_area_um2,1.32451e+07
correlator_spare_cells,excepted_endpoints,7824
correlator_spare_cells,exceptions,16
correlator_spare_cells,hold_slack_ns,0.071126
correlator_spare_cells,max_delays_ns,8.333
correlator_spare_cells,period_ns,8.333
correlator_spare_cells,power_mw,85.0593
correlator_spare_cells,setup_slack_ns,0
correlator_spare_cells,synth_cells,11350
correlator_spare_cells,timed_endpoints,28539
correlator_spare_cells,wire_length_um,5.5265e+06
quarter,bench_l1_rate_khz,750
quarter,bench_stub_latency_cycles,18
quarter,cell_area_um2,468776
quarter,core_area_um2,1.39199e+06
quarter,die_area_um2,1.3921e+06
quarter,excepted_endpoints,6910
quarter,exceptions,18
quarter,hold_slack_ns,0.02209
quarter,max_delays_ns,17.833
quarter,period_ns,8.333
quarter,power_mw,17.352
quarter,setup_slack_ns,0.065282
quarter,synth_cells,22307
quarter,timed_endpoints,20986
quarter,wire_length_um,2.48594e+06
quarter_reply_window,bench_l1_rate_khz,750
quarter_reply_window,bench_stub_latency_cycles,18
quarter_reply_window,cell_area_um2,459771
quarter_reply_window,core_area_um2,1.39199e+06
quarter_reply_window,die_area_um2,1.3921e+06
quarter_reply_window,excepted_endpoints,6910
quarter_reply_window,exceptions,18
quarter_reply_window,hold_slack_ns,0.020815
quarter_reply_window,max_delays_ns,17.833
quarter_reply_window,period_ns,8.333
quarter_reply_window,power_mw,16.8801
quarter_reply_window,setup_slack_ns,0.037547
quarter_reply_window,synth_cells,22454
quarter_reply_window,timed_endpoints,20981
quarter_reply_window,wire_length_um,2.49899e+06
quarter_spare_cells,bench_l1_rate_khz,750
quarter_spare_cells,bench_stub_latency_cycles,18
quarter_spare_cells,cell_area_um2,467239
quarter_spare_cells,core_area_um2,1.39199e+06
quarter_spare_cells,die_area_um2,1.3921e+06
quarter_spare_cells,excepted_endpoints,6910
quarter_spare_cells,exceptions,18
quarter_spare_cells,hold_slack_ns,0.021454
quarter_spare_cells,max_delays_ns,17.833
quarter_spare_cells,period_ns,8.333
quarter_spare_cells,power_mw,17.023
quarter_spare_cells,setup_slack_ns,0.0367
quarter_spare_cells,synth_cells,22454
quarter_spare_cells,timed_endpoints,20981
quarter_spare_cells,wire_length_um,2.50676e+06
