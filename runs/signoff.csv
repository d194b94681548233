name,figure,value
zouk_rpn,bench_nms_excess_cycles,0
zouk_rpn,bench_pass_stall_cycles,0
zouk_rpn,cell_area_um2,6552.03
zouk_rpn,core_area_um2,33732.3
zouk_rpn,die_area_um2,33732.3
zouk_rpn,excepted_endpoints,186
zouk_rpn,exceptions,10
zouk_rpn,hold_slack_ns,0.016289
zouk_rpn,max_delays_ns,1.176
zouk_rpn,period_ns,1.176
zouk_rpn,power_mw,79.0592
zouk_rpn,setup_slack_ns,0.048373
zouk_rpn,synth_cells,44487
zouk_rpn,timed_endpoints,38580
zouk_rpn,wire_length_um,299132
zouk_rpn_eco,bench_nms_excess_cycles,0
zouk_rpn_eco,bench_pass_stall_cycles,0
zouk_rpn_eco,cell_area_um2,6552.41
zouk_rpn_eco,core_area_um2,33732.3
zouk_rpn_eco,die_area_um2,33732.3
zouk_rpn_eco,excepted_endpoints,186
zouk_rpn_eco,exceptions,10
zouk_rpn_eco,hold_slack_ns,0.016289
zouk_rpn_eco,max_delays_ns,1.176
zouk_rpn_eco,period_ns,1.176
zouk_rpn_eco,power_mw,79.0591
zouk_rpn_eco,setup_slack_ns,0.048387
zouk_rpn_eco,synth_cells,44653
zouk_rpn_eco,timed_endpoints,38580
zouk_rpn_eco,wire_length_um,299173
