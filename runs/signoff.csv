name,figure,value
ldpc_decoder,bench_column_units,1
ldpc_decoder,bench_iteration_cycles,2304
ldpc_decoder,cell_area_um2,11189.5
ldpc_decoder,core_area_um2,29658.4
ldpc_decoder,die_area_um2,30417.6
ldpc_decoder,excepted_endpoints,304
ldpc_decoder,exceptions,17
ldpc_decoder,hold_slack_ns,0.003863
ldpc_decoder,iteration_unit_cycles,2304
ldpc_decoder,max_delays_ns,13.443
ldpc_decoder,period_ns,0.943
ldpc_decoder,power_mw,94.9653
ldpc_decoder,setup_slack_ns,0.043667
ldpc_decoder,synth_cells,58888
ldpc_decoder,timed_endpoints,76710
ldpc_decoder,wire_length_um,358919
ldpc_decoder_dual,bench_column_units,2
ldpc_decoder_dual,bench_iteration_cycles,1152
ldpc_decoder_dual,cell_area_um2,13251.3
ldpc_decoder_dual,column_units,2
ldpc_decoder_dual,core_area_um2,33987.1
ldpc_decoder_dual,die_area_um2,34799.5
ldpc_decoder_dual,excepted_endpoints,304
ldpc_decoder_dual,exceptions,17
ldpc_decoder_dual,hold_slack_ns,0.005177
ldpc_decoder_dual,iteration_cycles,1152
ldpc_decoder_dual,max_delays_ns,13.443
ldpc_decoder_dual,period_ns,0.943
ldpc_decoder_dual,power_mw,104.869
ldpc_decoder_dual,setup_slack_ns,0.037174
ldpc_decoder_dual,synth_cells,74091
ldpc_decoder_dual,timed_endpoints,84970
ldpc_decoder_dual,wire_length_um,407536
ldpc_decoder_eco,bench_column_units,1
ldpc_decoder_eco,bench_iteration_cycles,2304
ldpc_decoder_eco,cell_area_um2,11231.7
ldpc_decoder_eco,core_area_um2,29658.4
ldpc_decoder_eco,die_area_um2,30417.6
ldpc_decoder_eco,excepted_endpoints,304
ldpc_decoder_eco,exceptions,17
ldpc_decoder_eco,hold_slack_ns,0.002715
ldpc_decoder_eco,iteration_unit_cycles,2304
ldpc_decoder_eco,max_delays_ns,13.443
ldpc_decoder_eco,period_ns,0.943
ldpc_decoder_eco,power_mw,95.0039
ldpc_decoder_eco,setup_slack_ns,0.043677
ldpc_decoder_eco,synth_cells,59184
ldpc_decoder_eco,timed_endpoints,76970
ldpc_decoder_eco,wire_length_um,373742
ldpc_decoder_fast,bench_column_units,2
ldpc_decoder_fast,bench_iteration_cycles,1152
ldpc_decoder_fast,cell_area_um2,13311.2
ldpc_decoder_fast,column_units,2
ldpc_decoder_fast,core_area_um2,33987.1
ldpc_decoder_fast,die_area_um2,34799.5
ldpc_decoder_fast,excepted_endpoints,304
ldpc_decoder_fast,exceptions,17
ldpc_decoder_fast,hold_slack_ns,0.003534
ldpc_decoder_fast,iteration_cycles,1152
ldpc_decoder_fast,iteration_ns,959.616
ldpc_decoder_fast,max_delays_ns,13.333
ldpc_decoder_fast,period_ns,0.833
ldpc_decoder_fast,power_mw,118.616
ldpc_decoder_fast,setup_slack_ns,0.021927
ldpc_decoder_fast,synth_cells,74983
ldpc_decoder_fast,timed_endpoints,84970
ldpc_decoder_fast,wire_length_um,410872
ldpc_decoder_ready,bench_column_units,1
ldpc_decoder_ready,bench_iteration_cycles,2304
ldpc_decoder_ready,cell_area_um2,11088.9
ldpc_decoder_ready,core_area_um2,29658.4
ldpc_decoder_ready,die_area_um2,30417.6
ldpc_decoder_ready,excepted_endpoints,304
ldpc_decoder_ready,exceptions,17
ldpc_decoder_ready,hold_slack_ns,0.00324
ldpc_decoder_ready,iteration_unit_cycles,2304
ldpc_decoder_ready,max_delays_ns,13.443
ldpc_decoder_ready,period_ns,0.943
ldpc_decoder_ready,power_mw,94.2488
ldpc_decoder_ready,setup_slack_ns,0.051836
ldpc_decoder_ready,synth_cells,59104
ldpc_decoder_ready,timed_endpoints,76970
ldpc_decoder_ready,wire_length_um,335754
ldpc_decoder_ready_fast,bench_column_units,2
ldpc_decoder_ready_fast,bench_iteration_cycles,1152
ldpc_decoder_ready_fast,cell_area_um2,13410.1
ldpc_decoder_ready_fast,column_units,2
ldpc_decoder_ready_fast,core_area_um2,33987.1
ldpc_decoder_ready_fast,die_area_um2,34799.5
ldpc_decoder_ready_fast,excepted_endpoints,304
ldpc_decoder_ready_fast,exceptions,17
ldpc_decoder_ready_fast,hold_slack_ns,0.005311
ldpc_decoder_ready_fast,iteration_cycles,1152
ldpc_decoder_ready_fast,iteration_ns,959.616
ldpc_decoder_ready_fast,max_delays_ns,13.333
ldpc_decoder_ready_fast,period_ns,0.833
ldpc_decoder_ready_fast,power_mw,118.793
ldpc_decoder_ready_fast,setup_slack_ns,0.005176
ldpc_decoder_ready_fast,synth_cells,74836
ldpc_decoder_ready_fast,timed_endpoints,85180
ldpc_decoder_ready_fast,wire_length_um,409174
ldpc_decoder_spare,bench_column_units,2
ldpc_decoder_spare,bench_iteration_cycles,1152
ldpc_decoder_spare,cell_area_um2,13444.6
ldpc_decoder_spare,column_units,2
ldpc_decoder_spare,core_area_um2,33987.1
ldpc_decoder_spare,die_area_um2,34799.5
ldpc_decoder_spare,excepted_endpoints,304
ldpc_decoder_spare,exceptions,17
ldpc_decoder_spare,hold_slack_ns,0.004417
ldpc_decoder_spare,iteration_cycles,1152
ldpc_decoder_spare,iteration_ns,959.616
ldpc_decoder_spare,max_delays_ns,13.333
ldpc_decoder_spare,period_ns,0.833
ldpc_decoder_spare,power_mw,119.472
ldpc_decoder_spare,setup_slack_ns,0.013713
ldpc_decoder_spare,synth_cells,74983
ldpc_decoder_spare,timed_endpoints,85170
ldpc_decoder_spare,wire_length_um,412285
