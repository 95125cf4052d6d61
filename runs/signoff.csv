name,figure,value
dugong_np,bench_full_tests_per_ns,0.8326
dugong_np,bench_kill_latency_cycles,4
dugong_np,cell_area_um2,5286.66
dugong_np,core_area_um2,125316
dugong_np,die_area_um2,125316
dugong_np,excepted_endpoints,1512
dugong_np,exceptions,11
dugong_np,hold_slack_ns,0.004323
dugong_np,max_delays_ns,15.9375
dugong_np,period_ns,0.9375
dugong_np,power_mw,217.996
dugong_np,setup_slack_ns,0.010148
dugong_np,synth_cells,33091
dugong_np,timed_endpoints,25468
dugong_np,wire_length_um,341854
np_tile,bench_coplanar_interval_cycles,28
np_tile,bench_full_test_interval_cycles,12.93
np_tile,bench_reject_interval_cycles,7.5
np_tile,cell_area_um2,5675.21
np_tile,core_area_um2,9075.06
np_tile,die_area_um2,9271.48
np_tile,excepted_endpoints,0
np_tile,exceptions,2
np_tile,hold_slack_ns,0.00694
np_tile,period_ns,0.9375
np_tile,power_mw,13.0469
np_tile,setup_slack_ns,0.001615
np_tile,synth_cells,37378
np_tile,timed_endpoints,21002
np_tile,wire_length_um,274530
