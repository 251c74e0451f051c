name,figure,value
ncs_lane,bench_leaves_per_cycle,1
ncs_lane,cell_area_um2,5731.97
ncs_lane,core_area_um2,14385.2
ncs_lane,die_area_um2,14911.6
ncs_lane,excepted_endpoints,0
ncs_lane,exceptions,2
ncs_lane,hold_slack_ns,0.008988
ncs_lane,period_ns,1.176
ncs_lane,power_mw,16.9787
ncs_lane,setup_slack_ns,0.077569
ncs_lane,synth_cells,33650
ncs_lane,timed_endpoints,38537
ncs_lane,wire_length_um,260491
ncs_lane_revb,bench_leaves_per_cycle,1
ncs_lane_revb,cell_area_um2,6457.82
ncs_lane_revb,core_area_um2,14385.2
ncs_lane_revb,die_area_um2,14911.6
ncs_lane_revb,excepted_endpoints,0
ncs_lane_revb,exceptions,2
ncs_lane_revb,hold_slack_ns,0.009485
ncs_lane_revb,period_ns,1.176
ncs_lane_revb,power_mw,17.7834
ncs_lane_revb,setup_slack_ns,0.056737
ncs_lane_revb,synth_cells,38092
ncs_lane_revb,timed_endpoints,41896
ncs_lane_revb,wire_length_um,287878
ncs_top,bench_entry_latency,12
ncs_top,bench_leaves_per_cycle,1
ncs_top,cell_area_um2,2879.93
ncs_top,core_area_um2,91407
ncs_top,die_area_um2,92764.7
ncs_top,excepted_endpoints,1122
ncs_top,exceptions,10
ncs_top,hold_slack_ns,0.010311
ncs_top,max_delays_ns,17.176
ncs_top,period_ns,1.176
ncs_top,power_mw,84.4864
ncs_top,setup_slack_ns,0.159155
ncs_top,synth_cells,9361
ncs_top,timed_endpoints,24546
ncs_top,wire_length_um,240289
ncs_top_revb,bench_entry_latency,12
ncs_top_revb,bench_leaves_per_cycle,1
ncs_top_revb,cell_area_um2,2879.93
ncs_top_revb,core_area_um2,91407
ncs_top_revb,die_area_um2,92764.7
ncs_top_revb,excepted_endpoints,1122
ncs_top_revb,exceptions,10
ncs_top_revb,hold_slack_ns,0.010311
ncs_top_revb,max_delays_ns,17.176
ncs_top_revb,period_ns,1.176
ncs_top_revb,power_mw,87.636
ncs_top_revb,setup_slack_ns,0.159155
ncs_top_revb,synth_cells,9361
ncs_top_revb,timed_endpoints,24546
ncs_top_revb,wire_length_um,240289
ncs_walker,bench_entry_latency,12
ncs_walker,bench_leaves_per_cycle,1
ncs_walker,cell_area_um2,3280.91
ncs_walker,core_area_um2,11022.3
ncs_walker,die_area_um2,11638.5
ncs_walker,excepted_endpoints,0
ncs_walker,exceptions,2
ncs_walker,hold_slack_ns,0.008973
ncs_walker,period_ns,1.176
ncs_walker,power_mw,13.3656
ncs_walker,setup_slack_ns,0.036471
ncs_walker,synth_cells,18080
ncs_walker,timed_endpoints,21564
ncs_walker,wire_length_um,172228
