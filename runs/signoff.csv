name,figure,value
rxbf,bench_cycles,3436
rxbf,bench_element_samples_per_cycle,8
rxbf,bench_latency_cycles,20
rxbf,bench_rls_pass_cycles,2748
rxbf,cell_area_um2,6951.6
rxbf,core_area_um2,139404
rxbf,die_area_um2,140339
rxbf,excepted_endpoints,4
rxbf,exceptions,4
rxbf,hold_slack_ns,0.005252
rxbf,max_delays_ns,10.941
rxbf,period_ns,0.941
rxbf,power_mw,134.592
rxbf,setup_slack_ns,0.002818
rxbf,synth_cells,40622
rxbf,timed_endpoints,30138
rxbf,wire_length_um,539889
rxbf_eco,bench_cycles,3436
rxbf_eco,bench_element_samples_per_cycle,8
rxbf_eco,bench_latency_cycles,20
rxbf_eco,bench_rls_pass_cycles,2748
rxbf_eco,cell_area_um2,6718.39
rxbf_eco,core_area_um2,142214
rxbf_eco,die_area_um2,143153
rxbf_eco,excepted_endpoints,4
rxbf_eco,exceptions,4
rxbf_eco,hold_slack_ns,0.005128
rxbf_eco,max_delays_ns,10.941
rxbf_eco,period_ns,0.941
rxbf_eco,power_mw,138.975
rxbf_eco,setup_slack_ns,0.00279
rxbf_eco,synth_cells,39727
rxbf_eco,timed_endpoints,29406
rxbf_eco,wire_length_um,505978
rxbf_tile,bench_cycles,3436
rxbf_tile,bench_element_samples_per_cycle,8
rxbf_tile,bench_latency_cycles,20
rxbf_tile,bench_rls_pass_cycles,2748
rxbf_tile,cell_area_um2,4265.44
rxbf_tile,core_area_um2,7357.94
rxbf_tile,die_area_um2,7548.3
rxbf_tile,excepted_endpoints,0
rxbf_tile,exceptions,2
rxbf_tile,hold_slack_ns,0.003819
rxbf_tile,period_ns,0.941
rxbf_tile,power_mw,11.912
rxbf_tile,setup_slack_ns,0.002294
rxbf_tile,synth_cells,27745
rxbf_tile,timed_endpoints,12054
rxbf_tile,wire_length_um,145410
