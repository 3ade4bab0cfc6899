name,figure,value
wae,bench_bus_rate_east_west_gbs,16
wae,bench_bus_rate_west_east_gbs,16
wae,bench_latency_fail_stop_cycles,3
wae,bench_latency_write_cycles,10
wae,cell_area_um2,12218
wae,core_area_um2,43449.4
wae,die_area_um2,44409.1
wae,excepted_endpoints,0
wae,exceptions,4
wae,hold_slack_ns,0.003488
wae,period_ns,1
wae,power_mw,53.2642
wae,setup_slack_ns,0.064354
wae,synth_cells,52973
wae,timed_endpoints,70790
wae,wire_length_um,685761
