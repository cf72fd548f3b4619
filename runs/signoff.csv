name,figure,value
rmt,bench_checks_per_cycle,4
rmt,bench_verdict_cycles,6
rmt,cell_area_um2,9662.31
rmt,core_area_um2,29886.7
rmt,die_area_um2,31431.4
rmt,excepted_endpoints,5392
rmt,exceptions,16
rmt,hold_slack_ns,0.003033
rmt,max_delays_ns,10.889
rmt,period_ns,0.889
rmt,power_mw,83.1728
rmt,setup_slack_ns,0.011116
rmt,synth_cells,59202
rmt,timed_endpoints,39077
rmt,wire_length_um,615777
rmt_eco1,bench_checks_per_cycle,4
rmt_eco1,bench_verdict_cycles,6
rmt_eco1,cell_area_um2,9698.06
rmt_eco1,core_area_um2,29886.7
rmt_eco1,die_area_um2,31431.4
rmt_eco1,excepted_endpoints,5398
rmt_eco1,exceptions,16
rmt_eco1,hold_slack_ns,0.002595
rmt_eco1,max_delays_ns,10.889
rmt_eco1,period_ns,0.889
rmt_eco1,power_mw,82.7626
rmt_eco1,setup_slack_ns,0.008667
rmt_eco1,synth_cells,58539
rmt_eco1,timed_endpoints,38929
rmt_eco1,wire_length_um,617239
rmt_eco2,bench_checks_per_cycle,4
rmt_eco2,bench_verdict_cycles,6
rmt_eco2,cell_area_um2,9809.25
rmt_eco2,core_area_um2,29886.7
rmt_eco2,die_area_um2,31431.4
rmt_eco2,excepted_endpoints,5398
rmt_eco2,exceptions,16
rmt_eco2,hold_slack_ns,0.003537
rmt_eco2,max_delays_ns,10.889
rmt_eco2,period_ns,0.889
rmt_eco2,power_mw,82.7675
rmt_eco2,setup_slack_ns,0.007815
rmt_eco2,synth_cells,58539
rmt_eco2,timed_endpoints,38929
rmt_eco2,wire_length_um,618072
rmt_eco3,bench_checks_per_cycle,4
rmt_eco3,bench_verdict_cycles,6
rmt_eco3,cell_area_um2,9809.25
rmt_eco3,core_area_um2,29886.7
rmt_eco3,die_area_um2,31431.4
rmt_eco3,excepted_endpoints,5398
rmt_eco3,exceptions,16
rmt_eco3,hold_slack_ns,0.003506
rmt_eco3,max_delays_ns,10.889
rmt_eco3,period_ns,0.889
rmt_eco3,power_mw,82.7677
rmt_eco3,setup_slack_ns,0.007815
rmt_eco3,synth_cells,58585
rmt_eco3,timed_endpoints,38929
rmt_eco3,wire_length_um,618240
