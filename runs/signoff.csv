name,figure,value
zouk_rpn,bench_nms_excess_cycles,0
zouk_rpn,bench_pass_stall_cycles,0
zouk_rpn,cell_area_um2,6781.81
zouk_rpn,core_area_um2,33732.3
zouk_rpn,die_area_um2,33732.3
zouk_rpn,excepted_endpoints,270
zouk_rpn,exceptions,12
zouk_rpn,hold_slack_ns,0.011109
zouk_rpn,max_delays_ns,1.176
zouk_rpn,period_ns,1.176
zouk_rpn,power_mw,79.8738
zouk_rpn,setup_slack_ns,0.17645
zouk_rpn,synth_cells,44682
zouk_rpn,timed_endpoints,39446
zouk_rpn,wire_length_um,289716
zouk_rpn_950,bench_nms_excess_cycles,0
zouk_rpn_950,bench_pass_stall_cycles,0
zouk_rpn_950,cell_area_um2,6781.81
zouk_rpn_950,core_area_um2,33732.3
zouk_rpn_950,die_area_um2,33732.3
zouk_rpn_950,excepted_endpoints,270
zouk_rpn_950,exceptions,12
zouk_rpn_950,hold_slack_ns,0.011109
zouk_rpn_950,max_delays_ns,1.052
zouk_rpn_950,period_ns,1.052
zouk_rpn_950,power_mw,83.9029
zouk_rpn_950,setup_slack_ns,0.05245
zouk_rpn_950,synth_cells,44682
zouk_rpn_950,timed_endpoints,39446
zouk_rpn_950,wire_length_um,289716
