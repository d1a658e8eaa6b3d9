name,figure,value
cecina_llr,bench_credit_round_trip_cycles,64
cecina_llr,bench_cycles,4376
cecina_llr,bench_lnk_cycles_per_flit,16
cecina_llr,bench_looped_cycles_per_flit,16
cecina_llr,bench_nak_loop_cycles,9
cecina_llr,cell_area_um2,6069.71
cecina_llr,core_area_um2,168537
cecina_llr,die_area_um2,170419
cecina_llr,excepted_endpoints,214
cecina_llr,exceptions,16
cecina_llr,hold_slack_ns,0.0068
cecina_llr,max_delays_ns,0.889
cecina_llr,period_ns,0.888889
cecina_llr,power_mw,181.119
cecina_llr,setup_slack_ns,0.05503
cecina_llr,synth_cells,9101
cecina_llr,timed_endpoints,33884
cecina_llr,wire_length_um,825696
cecina_llr_eco,bench_credit_round_trip_cycles,64
cecina_llr_eco,bench_cycles,4284
cecina_llr_eco,bench_lnk_cycles_per_flit,16
cecina_llr_eco,bench_nak_loop_cycles,9
cecina_llr_eco,cell_area_um2,7128.53
cecina_llr_eco,core_area_um2,169155
cecina_llr_eco,die_area_um2,171040
cecina_llr_eco,excepted_endpoints,208
cecina_llr_eco,exceptions,14
cecina_llr_eco,hold_slack_ns,0.001318
cecina_llr_eco,max_delays_ns,0.889
cecina_llr_eco,period_ns,0.888889
cecina_llr_eco,power_mw,186.642
cecina_llr_eco,setup_slack_ns,0.012376
cecina_llr_eco,synth_cells,9130
cecina_llr_eco,timed_endpoints,33847
cecina_llr_eco,wire_length_um,856970
llr_port,bench_credit_round_trip_cycles,64
llr_port,bench_cycles,4376
llr_port,bench_lnk_cycles_per_flit,16
llr_port,bench_looped_cycles_per_flit,16
llr_port,bench_nak_loop_cycles,9
llr_port,cell_area_um2,6576.47
llr_port,core_area_um2,12841.1
llr_port,die_area_um2,13043.3
llr_port,excepted_endpoints,24
llr_port,exceptions,8
llr_port,hold_slack_ns,0.00341
llr_port,max_delays_ns,0.444
llr_port,period_ns,0.888889
llr_port,power_mw,12.1491
llr_port,setup_slack_ns,0.062019
llr_port,synth_cells,23308
llr_port,timed_endpoints,65676
llr_port,wire_length_um,339832
