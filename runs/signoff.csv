name,figure,value
wae,bench_bus_rate_east_west_gbs,16
wae,bench_bus_rate_west_east_gbs,16
wae,bench_latency_fail_stop_cycles,3
wae,bench_latency_write_cycles,10
wae,cell_area_um2,13474.8
wae,core_area_um2,43449.4
wae,die_area_um2,44409.1
wae,excepted_endpoints,0
wae,exceptions,4
wae,hold_slack_ns,0.00878
wae,period_ns,1
wae,power_mw,87.8386
wae,setup_slack_ns,0.068333
wae,synth_cells,59256
wae,timed_endpoints,71898
wae,wire_length_um,732827
wae_eco1,bench_bus_rate_east_west_gbs,16
wae_eco1,bench_bus_rate_west_east_gbs,16
wae_eco1,bench_latency_fail_stop_cycles,3
wae_eco1,bench_latency_write_cycles,10
wae_eco1,cell_area_um2,13514.6
wae_eco1,core_area_um2,43449.4
wae_eco1,die_area_um2,44409.1
wae_eco1,excepted_endpoints,0
wae_eco1,exceptions,4
wae_eco1,hold_slack_ns,0.008779
wae_eco1,period_ns,1
wae_eco1,power_mw,87.8992
wae_eco1,setup_slack_ns,0.022513
wae_eco1,synth_cells,60390
wae_eco1,timed_endpoints,71946
wae_eco1,wire_length_um,737870
