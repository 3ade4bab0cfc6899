name,figure,value
wae,bench_bus_rate_east_west_gbs,16
wae,bench_bus_rate_west_east_gbs,16
wae,bench_latency_fail_stop_cycles,3
wae,bench_latency_write_cycles,10
wae,cell_area_um2,11871.9
wae,core_area_um2,43449.4
wae,die_area_um2,44409.1
wae,excepted_endpoints,0
wae,exceptions,4
wae,hold_slack_ns,0.01028
wae,period_ns,1
wae,power_mw,86.2873
wae,setup_slack_ns,0.036568
wae,synth_cells,53129
wae,timed_endpoints,61366
wae,wire_length_um,663415
