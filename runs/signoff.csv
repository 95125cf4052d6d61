name,figure,value
np_tile,bench_coplanar_interval_cycles,28
np_tile,bench_full_test_interval_cycles,12.93
np_tile,bench_reject_interval_cycles,7.5
np_tile,cell_area_um2,6007.59
np_tile,core_area_um2,9828.09
np_tile,die_area_um2,10032.9
np_tile,excepted_endpoints,0
np_tile,exceptions,2
np_tile,hold_slack_ns,0.007901
np_tile,period_ns,0.9375
np_tile,power_mw,15.1068
np_tile,setup_slack_ns,0.004376
np_tile,synth_cells,38194
np_tile,timed_endpoints,21198
np_tile,wire_length_um,274343
