name,figure,value
jet_finder,bench_cycles,6832
jet_finder,bench_event_interval_cycles,478
jet_finder,bench_pass_latency_cycles,2
jet_finder,bench_result_latency_cycles,440
jet_finder,cell_area_um2,7937.19
jet_finder,core_area_um2,24282.3
jet_finder,die_area_um2,25675.3
jet_finder,excepted_endpoints,2098
jet_finder,exceptions,12
jet_finder,hold_slack_ns,0.006566
jet_finder,max_delays_ns,0.833
jet_finder,period_ns,0.833
jet_finder,power_mw,38.0533
jet_finder,setup_slack_ns,0.028762
jet_finder,synth_cells,41218
jet_finder,timed_endpoints,44222
jet_finder,wire_length_um,420682
jet_finder_eta20,bench_cycles,6842
jet_finder_eta20,bench_event_interval_cycles,478
jet_finder_eta20,bench_pass_latency_cycles,2
jet_finder_eta20,bench_result_latency_cycles,440
jet_finder_eta20,cell_area_um2,10310.8
jet_finder_eta20,core_area_um2,30956.4
jet_finder_eta20,die_area_um2,32526.6
jet_finder_eta20,excepted_endpoints,2290
jet_finder_eta20,exceptions,12
jet_finder_eta20,hold_slack_ns,0.00662
jet_finder_eta20,max_delays_ns,0.833
jet_finder_eta20,period_ns,0.833
jet_finder_eta20,power_mw,47.1801
jet_finder_eta20,setup_slack_ns,0.013432
jet_finder_eta20,synth_cells,53489
jet_finder_eta20,timed_endpoints,54678
jet_finder_eta20,wire_length_um,567393
