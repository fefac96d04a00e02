name,figure,value
llc_bank,bench_cycles,11732
llc_bank,bench_hit_latency_cycles,9
llc_bank,bench_mbist_cycles,10931
llc_bank,bench_read_bytes_per_cycle,32
llc_bank,cell_area_um2,3224.92
llc_bank,core_area_um2,53121.7
llc_bank,die_area_um2,53192.9
llc_bank,excepted_endpoints,0
llc_bank,exceptions,6
llc_bank,hold_slack_ns,0.012526
llc_bank,period_ns,1.111
llc_bank,power_mw,97.4404
llc_bank,setup_slack_ns,0.029164
llc_bank,synth_cells,18448
llc_bank,timed_endpoints,31662
llc_bank,wire_length_um,623957
llc_ctrl,bench_cycles,11732
llc_ctrl,bench_hit_latency_cycles,9
llc_ctrl,bench_mbist_cycles,10931
llc_ctrl,bench_read_bytes_per_cycle,32
llc_ctrl,cell_area_um2,2253.83
llc_ctrl,core_area_um2,5465.11
llc_ctrl,die_area_um2,5536.08
llc_ctrl,excepted_endpoints,0
llc_ctrl,exceptions,6
llc_ctrl,hold_slack_ns,0.011983
llc_ctrl,period_ns,1.111
llc_ctrl,power_mw,34.3631
llc_ctrl,setup_slack_ns,0.047374
llc_ctrl,synth_cells,12879
llc_ctrl,timed_endpoints,19958
llc_ctrl,wire_length_um,95443.8
llc_slice,bench_cycles,11732
llc_slice,bench_hit_latency_cycles,9
llc_slice,bench_mbist_cycles,10931
llc_slice,bench_read_bytes_per_cycle,32
llc_slice,cell_area_um2,3465.61
llc_slice,core_area_um2,291094
llc_slice,die_area_um2,291094
llc_slice,excepted_endpoints,342
llc_slice,exceptions,12
llc_slice,hold_slack_ns,0.014157
llc_slice,max_delays_ns,1
llc_slice,period_ns,1.111
llc_slice,power_mw,436.893
llc_slice,setup_slack_ns,0.145079
llc_slice,synth_cells,9338
llc_slice,timed_endpoints,35307
llc_slice,wire_length_um,820090
