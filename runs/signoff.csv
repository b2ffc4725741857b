name,figure,value
jet_finder,bench_cycles,6803
jet_finder,bench_event_interval_cycles,478
jet_finder,bench_pass_latency_cycles,2
jet_finder,bench_result_latency_cycles,440
jet_finder,cell_area_um2,8227.9
jet_finder,core_area_um2,24282.3
jet_finder,die_area_um2,25675.3
jet_finder,excepted_endpoints,2096
jet_finder,exceptions,12
jet_finder,hold_slack_ns,0.005423
jet_finder,max_delays_ns,0.941
jet_finder,period_ns,0.941
jet_finder,power_mw,34.2771
jet_finder,setup_slack_ns,0.048327
jet_finder,synth_cells,40620
jet_finder,timed_endpoints,44218
jet_finder,wire_length_um,415386
