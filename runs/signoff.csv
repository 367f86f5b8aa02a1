name,figure,value
ocu_bank,bench_hit_checks_per_100_cycles,400
ocu_bank,bench_hit_latency_cycles,7
ocu_bank,cell_area_um2,3947.33
ocu_bank,core_area_um2,9693.69
ocu_bank,die_area_um2,10167.8
ocu_bank,excepted_endpoints,8856
ocu_bank,exceptions,3
ocu_bank,hold_slack_ns,0.005246
ocu_bank,multicycles,17
ocu_bank,period_ns,1.111
ocu_bank,power_mw,23.1244
ocu_bank,setup_slack_ns,0.0587
ocu_bank,synth_cells,22959
ocu_bank,timed_endpoints,22596
ocu_bank,wire_length_um,169088
ocu_fetch,bench_hit_checks_per_100_cycles,400
ocu_fetch,bench_hit_latency_cycles,7
ocu_fetch,cell_area_um2,2050.87
ocu_fetch,core_area_um2,6616.99
ocu_fetch,die_area_um2,7030.54
ocu_fetch,excepted_endpoints,4858
ocu_fetch,exceptions,3
ocu_fetch,hold_slack_ns,0.004388
ocu_fetch,multicycles,17
ocu_fetch,period_ns,1.111
ocu_fetch,power_mw,18.4819
ocu_fetch,setup_slack_ns,0.027059
ocu_fetch,synth_cells,11307
ocu_fetch,timed_endpoints,14675
ocu_fetch,wire_length_um,166117
ocu_hub,bench_hit_checks_per_100_cycles,400
ocu_hub,bench_hit_latency_cycles,7
ocu_hub,cell_area_um2,2469.74
ocu_hub,core_area_um2,72486.2
ocu_hub,die_area_um2,73737.2
ocu_hub,excepted_endpoints,332
ocu_hub,exceptions,11
ocu_hub,hold_slack_ns,0.004067
ocu_hub,max_delays_ns,1.111
ocu_hub,period_ns,1.111
ocu_hub,power_mw,117.103
ocu_hub,setup_slack_ns,0.099729
ocu_hub,synth_cells,12817
ocu_hub,timed_endpoints,16468
ocu_hub,wire_length_um,261823
