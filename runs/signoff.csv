name,figure,value
wae,bench_bus_rate_east_west_gbs,19.21
wae,bench_bus_rate_west_east_gbs,19.21
wae,bench_latency_fail_stop_cycles,3
wae,bench_latency_write_cycles,10
wae,cell_area_um2,12540.2
wae,core_area_um2,43449.4
wae,die_area_um2,44409.1
wae,excepted_endpoints,0
wae,exceptions,3
wae,hold_slack_ns,0.012186
wae,period_ns,0.833
wae,power_mw,59.4164
wae,setup_slack_ns,0.017626
wae,synth_cells,52948
wae,timed_endpoints,89543
wae,wire_length_um,706419
