name,figure,value
rmt,bench_checks_per_cycle,4
rmt,bench_verdict_cycles,6
rmt,cell_area_um2,9678.19
rmt,core_area_um2,29886.7
rmt,die_area_um2,31431.4
rmt,excepted_endpoints,5400
rmt,exceptions,16
rmt,hold_slack_ns,0.003737
rmt,max_delays_ns,10.889
rmt,period_ns,0.889
rmt,power_mw,82.7242
rmt,setup_slack_ns,0.008478
rmt,synth_cells,58484
rmt,timed_endpoints,38777
rmt,wire_length_um,614805
