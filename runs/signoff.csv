name,figure,value
ldpc_decoder,bench_column_units,2
ldpc_decoder,bench_iteration_cycles,1152
ldpc_decoder,cell_area_um2,13166.2
ldpc_decoder,core_area_um2,33869.5
ldpc_decoder,die_area_um2,34680.5
ldpc_decoder,excepted_endpoints,304
ldpc_decoder,exceptions,17
ldpc_decoder,hold_slack_ns,0.006294
ldpc_decoder,iteration_unit_cycles,2304
ldpc_decoder,max_delays_ns,13.443
ldpc_decoder,period_ns,0.943
ldpc_decoder,power_mw,105.318
ldpc_decoder,setup_slack_ns,0.042046
ldpc_decoder,synth_cells,73697
ldpc_decoder,timed_endpoints,84710
ldpc_decoder,wire_length_um,406916
