name,figure,value
zouk_rpn,bench_nms_excess_cycles,0
zouk_rpn,bench_pass_stall_cycles,0
zouk_rpn,cell_area_um2,6793.19
zouk_rpn,core_area_um2,33732.3
zouk_rpn,die_area_um2,33732.3
zouk_rpn,excepted_endpoints,270
zouk_rpn,exceptions,12
zouk_rpn,hold_slack_ns,0.009359
zouk_rpn,max_delays_ns,1.176
zouk_rpn,period_ns,1.176
zouk_rpn,power_mw,53.3617
zouk_rpn,setup_slack_ns,0.16851
zouk_rpn,synth_cells,44745
zouk_rpn,timed_endpoints,39590
zouk_rpn,wire_length_um,290630
zouk_rpn_950,bench_nms_excess_cycles,0
zouk_rpn_950,bench_pass_stall_cycles,0
zouk_rpn_950,cell_area_um2,6793.19
zouk_rpn_950,core_area_um2,33732.3
zouk_rpn_950,die_area_um2,33732.3
zouk_rpn_950,excepted_endpoints,270
zouk_rpn_950,exceptions,12
zouk_rpn_950,hold_slack_ns,0.009359
zouk_rpn_950,max_delays_ns,1.052
zouk_rpn_950,period_ns,1.052
zouk_rpn_950,power_mw,54.2002
zouk_rpn_950,setup_slack_ns,0.04451
zouk_rpn_950,synth_cells,44745
zouk_rpn_950,timed_endpoints,39590
zouk_rpn_950,wire_length_um,290630
zouk_rpn_compact,bench_nms_excess_cycles,0
zouk_rpn_compact,bench_pass_stall_cycles,0
zouk_rpn_compact,cell_area_um2,6819.93
zouk_rpn_compact,core_area_um2,29393.3
zouk_rpn_compact,die_area_um2,29393.3
zouk_rpn_compact,excepted_endpoints,270
zouk_rpn_compact,exceptions,12
zouk_rpn_compact,hold_slack_ns,0.013034
zouk_rpn_compact,max_delays_ns,1.176
zouk_rpn_compact,period_ns,1.176
zouk_rpn_compact,power_mw,53.3227
zouk_rpn_compact,setup_slack_ns,0.177442
zouk_rpn_compact,synth_cells,44745
zouk_rpn_compact,timed_endpoints,39668
zouk_rpn_compact,wire_length_um,294599
zouk_rpn_compact_950,bench_nms_excess_cycles,0
zouk_rpn_compact_950,bench_pass_stall_cycles,0
zouk_rpn_compact_950,cell_area_um2,6819.93
zouk_rpn_compact_950,core_area_um2,29393.3
zouk_rpn_compact_950,die_area_um2,29393.3
zouk_rpn_compact_950,excepted_endpoints,270
zouk_rpn_compact_950,exceptions,12
zouk_rpn_compact_950,hold_slack_ns,0.013034
zouk_rpn_compact_950,max_delays_ns,1.052
zouk_rpn_compact_950,period_ns,1.052
zouk_rpn_compact_950,power_mw,54.1556
zouk_rpn_compact_950,setup_slack_ns,0.053442
zouk_rpn_compact_950,synth_cells,44745
zouk_rpn_compact_950,timed_endpoints,39668
zouk_rpn_compact_950,wire_length_um,294599
zouk_rpn_compact_trial,bench_nms_excess_cycles,0
zouk_rpn_compact_trial,bench_pass_stall_cycles,0
zouk_rpn_compact_trial,cell_area_um2,6840.89
zouk_rpn_compact_trial,core_area_um2,29393.3
zouk_rpn_compact_trial,die_area_um2,29393.3
zouk_rpn_compact_trial,excepted_endpoints,272
zouk_rpn_compact_trial,exceptions,12
zouk_rpn_compact_trial,hold_slack_ns,0.011627
zouk_rpn_compact_trial,max_delays_ns,1.176
zouk_rpn_compact_trial,period_ns,1.176
zouk_rpn_compact_trial,power_mw,53.4959
zouk_rpn_compact_trial,setup_slack_ns,0.167077
zouk_rpn_compact_trial,synth_cells,44714
zouk_rpn_compact_trial,timed_endpoints,39749
zouk_rpn_compact_trial,wire_length_um,304543
zouk_rpn_compact_trial_950,bench_nms_excess_cycles,0
zouk_rpn_compact_trial_950,bench_pass_stall_cycles,0
zouk_rpn_compact_trial_950,cell_area_um2,6840.89
zouk_rpn_compact_trial_950,core_area_um2,29393.3
zouk_rpn_compact_trial_950,die_area_um2,29393.3
zouk_rpn_compact_trial_950,excepted_endpoints,272
zouk_rpn_compact_trial_950,exceptions,12
zouk_rpn_compact_trial_950,hold_slack_ns,0.011627
zouk_rpn_compact_trial_950,max_delays_ns,1.052
zouk_rpn_compact_trial_950,period_ns,1.052
zouk_rpn_compact_trial_950,power_mw,54.3495
zouk_rpn_compact_trial_950,setup_slack_ns,0.043077
zouk_rpn_compact_trial_950,synth_cells,44714
zouk_rpn_compact_trial_950,timed_endpoints,39749
zouk_rpn_compact_trial_950,wire_length_um,304543
zouk_rpn_trial,bench_nms_excess_cycles,0
zouk_rpn_trial,bench_pass_stall_cycles,0
zouk_rpn_trial,cell_area_um2,6797.91
zouk_rpn_trial,core_area_um2,33732.3
zouk_rpn_trial,die_area_um2,33732.3
zouk_rpn_trial,excepted_endpoints,270
zouk_rpn_trial,exceptions,12
zouk_rpn_trial,hold_slack_ns,0.012466
zouk_rpn_trial,max_delays_ns,1.176
zouk_rpn_trial,period_ns,1.176
zouk_rpn_trial,power_mw,53.3669
zouk_rpn_trial,setup_slack_ns,0.167625
zouk_rpn_trial,synth_cells,44714
zouk_rpn_trial,timed_endpoints,39586
zouk_rpn_trial,wire_length_um,292059
zouk_rpn_trial_950,bench_nms_excess_cycles,0
zouk_rpn_trial_950,bench_pass_stall_cycles,0
zouk_rpn_trial_950,cell_area_um2,6797.91
zouk_rpn_trial_950,core_area_um2,33732.3
zouk_rpn_trial_950,die_area_um2,33732.3
zouk_rpn_trial_950,excepted_endpoints,270
zouk_rpn_trial_950,exceptions,12
zouk_rpn_trial_950,hold_slack_ns,0.012466
zouk_rpn_trial_950,max_delays_ns,1.052
zouk_rpn_trial_950,period_ns,1.052
zouk_rpn_trial_950,power_mw,54.2047
zouk_rpn_trial_950,setup_slack_ns,0.043625
zouk_rpn_trial_950,synth_cells,44714
zouk_rpn_trial_950,timed_endpoints,39586
zouk_rpn_trial_950,wire_length_um,292059
