name,figure,value
wae,bench_bus_rate_east_west_gbs,19.21
wae,bench_bus_rate_west_east_gbs,19.21
wae,bench_latency_fail_stop_cycles,3
wae,bench_latency_write_cycles,10
wae,cell_area_um2,12271
wae,core_area_um2,43449.4
wae,die_area_um2,44409.1
wae,excepted_endpoints,0
wae,exceptions,4
wae,hold_slack_ns,0.011938
wae,period_ns,0.833
wae,power_mw,58.0771
wae,setup_slack_ns,0.018342
wae,synth_cells,51825
wae,timed_endpoints,70994
wae,wire_length_um,691710
wae_eco2,bench_bus_rate_east_west_gbs,19.21
wae_eco2,bench_bus_rate_west_east_gbs,19.21
wae_eco2,bench_latency_fail_stop_cycles,3
wae_eco2,bench_latency_write_cycles,10
wae_eco2,cell_area_um2,12271
wae_eco2,core_area_um2,43449.4
wae_eco2,die_area_um2,44409.1
wae_eco2,excepted_endpoints,0
wae_eco2,exceptions,4
wae_eco2,hold_slack_ns,0.011938
wae_eco2,period_ns,0.833
wae_eco2,power_mw,58.0805
wae_eco2,setup_slack_ns,0.018596
wae_eco2,synth_cells,51729
wae_eco2,timed_endpoints,71002
wae_eco2,wire_length_um,692413
