name,figure,value
demod,bench_carrier_loop_cycles,4
demod,bench_chip_cycles,6
demod,bench_delay_spread_cycles,1
demod,cell_area_um2,1.26159e+06
demod,core_area_um2,6.49568e+06
demod,die_area_um2,6.64291e+06
demod,excepted_endpoints,80778
demod,exceptions,26
demod,hold_slack_ns,0.091914
demod,max_delays_ns,49.615
demod,period_ns,9.615
demod,power_mw,172.771
demod,setup_slack_ns,0.203416
demod,synth_cells,95903
demod,timed_endpoints,105663
demod,wire_length_um,5.5455e+06
demod_eco,bench_carrier_loop_cycles,4
demod_eco,bench_chip_cycles,6
demod_eco,bench_delay_spread_cycles,1
demod_eco,cell_area_um2,1.28726e+06
demod_eco,core_area_um2,6.49568e+06
demod_eco,die_area_um2,6.64291e+06
demod_eco,excepted_endpoints,81426
demod_eco,exceptions,26
demod_eco,hold_slack_ns,0.0371
demod_eco,max_delays_ns,49.615
demod_eco,period_ns,9.615
demod_eco,power_mw,172.944
demod_eco,setup_slack_ns,0.069951
demod_eco,synth_cells,96038
demod_eco,timed_endpoints,106477
demod_eco,wire_length_um,5.85895e+06
demod_rel13,bench_carrier_loop_cycles,4
demod_rel13,bench_chip_cycles,6
demod_rel13,bench_delay_spread_cycles,1
demod_rel13,cell_area_um2,1.27437e+06
demod_rel13,core_area_um2,6.49568e+06
demod_rel13,die_area_um2,6.64291e+06
demod_rel13,excepted_endpoints,82240
demod_rel13,exceptions,26
demod_rel13,hold_slack_ns,0.085599
demod_rel13,max_delays_ns,49.615
demod_rel13,period_ns,9.615
demod_rel13,power_mw,174.624
demod_rel13,setup_slack_ns,0.122474
demod_rel13,synth_cells,99902
demod_rel13,timed_endpoints,107496
demod_rel13,wire_length_um,5.69398e+06
demod_rel14,bench_carrier_loop_cycles,4
demod_rel14,bench_chip_cycles,6
demod_rel14,bench_delay_spread_cycles,1
demod_rel14,cell_area_um2,1.30314e+06
demod_rel14,core_area_um2,6.49568e+06
demod_rel14,die_area_um2,6.64291e+06
demod_rel14,excepted_endpoints,82848
demod_rel14,exceptions,26
demod_rel14,hold_slack_ns,0.100778
demod_rel14,max_delays_ns,49.615
demod_rel14,period_ns,9.615
demod_rel14,power_mw,176.595
demod_rel14,setup_slack_ns,0.24786
demod_rel14,synth_cells,100485
demod_rel14,timed_endpoints,108264
demod_rel14,wire_length_um,5.71718e+06
demod_rel15,bench_carrier_loop_cycles,4
demod_rel15,bench_chip_cycles,6
demod_rel15,bench_delay_spread_cycles,1
demod_rel15,cell_area_um2,1.29479e+06
demod_rel15,core_area_um2,6.49568e+06
demod_rel15,die_area_um2,6.64291e+06
demod_rel15,excepted_endpoints,82588
demod_rel15,exceptions,26
demod_rel15,hold_slack_ns,0.086537
demod_rel15,max_delays_ns,49.615
demod_rel15,period_ns,9.615
demod_rel15,power_mw,174.876
demod_rel15,setup_slack_ns,0.549949
demod_rel15,synth_cells,99972
demod_rel15,timed_endpoints,107930
demod_rel15,wire_length_um,5.67116e+06
