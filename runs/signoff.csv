name,figure,value
zouk_rpn,bench_nms_excess_cycles,0
zouk_rpn,bench_pass_stall_cycles,0
zouk_rpn,cell_area_um2,6652.31
zouk_rpn,core_area_um2,33732.3
zouk_rpn,die_area_um2,33732.3
zouk_rpn,excepted_endpoints,270
zouk_rpn,exceptions,12
zouk_rpn,hold_slack_ns,0.016136
zouk_rpn,max_delays_ns,1.176
zouk_rpn,period_ns,1.176
zouk_rpn,power_mw,79.9047
zouk_rpn,setup_slack_ns,0.049818
zouk_rpn,synth_cells,44653
zouk_rpn,timed_endpoints,39564
zouk_rpn,wire_length_um,298169
