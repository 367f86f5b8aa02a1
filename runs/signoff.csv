name,figure,value
ocu_fetch,bench_hit_checks_per_100_cycles,400
ocu_fetch,bench_hit_latency_cycles,7
ocu_fetch,cell_area_um2,1925.29
ocu_fetch,core_area_um2,6616.99
ocu_fetch,die_area_um2,7030.54
ocu_fetch,excepted_endpoints,4858
ocu_fetch,exceptions,3
ocu_fetch,hold_slack_ns,0.000929
ocu_fetch,multicycles,17
ocu_fetch,period_ns,1.111
ocu_fetch,power_mw,18.3725
ocu_fetch,setup_slack_ns,0.019227
ocu_fetch,synth_cells,11307
ocu_fetch,timed_endpoints,14675
ocu_fetch,wire_length_um,135974
