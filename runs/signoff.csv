name,figure,value
cribyn_dmr,bench_ingress_to_write_cycles,14
cribyn_dmr,bench_lines_per_kcycle,993
cribyn_dmr,cell_area_um2,7558.86
cribyn_dmr,core_area_um2,120303
cribyn_dmr,die_area_um2,120303
cribyn_dmr,excepted_endpoints,438
cribyn_dmr,exceptions,12
cribyn_dmr,hold_slack_ns,0.005668
cribyn_dmr,max_delays_ns,3
cribyn_dmr,period_ns,1
cribyn_dmr,power_mw,227.365
cribyn_dmr,setup_slack_ns,0.011826
cribyn_dmr,synth_cells,25206
cribyn_dmr,timed_endpoints,56227
cribyn_dmr,wire_length_um,884570
cribyn_dmr-b0,bench_ingress_to_write_cycles,14
cribyn_dmr-b0,bench_lines_per_kcycle,993
cribyn_dmr-b0,cell_area_um2,7403.02
cribyn_dmr-b0,core_area_um2,120303
cribyn_dmr-b0,die_area_um2,120303
cribyn_dmr-b0,excepted_endpoints,438
cribyn_dmr-b0,exceptions,12
cribyn_dmr-b0,hold_slack_ns,0.005862
cribyn_dmr-b0,max_delays_ns,3
cribyn_dmr-b0,period_ns,1
cribyn_dmr-b0,power_mw,226.406
cribyn_dmr-b0,setup_slack_ns,0.009803
cribyn_dmr-b0,synth_cells,25206
cribyn_dmr-b0,timed_endpoints,56227
cribyn_dmr-b0,wire_length_um,802339
dmr_lane,bench_ingress_to_write_cycles,14
dmr_lane,bench_lines_per_kcycle,993
dmr_lane,cell_area_um2,4948.86
dmr_lane,core_area_um2,14011
dmr_lane,die_area_um2,14267.8
dmr_lane,excepted_endpoints,8
dmr_lane,exceptions,4
dmr_lane,hold_slack_ns,0.008112
dmr_lane,max_delays_ns,1
dmr_lane,period_ns,1
dmr_lane,power_mw,38.67
dmr_lane,setup_slack_ns,0.010721
dmr_lane,synth_cells,19756
dmr_lane,timed_endpoints,37222
dmr_lane,wire_length_um,249403
dmr_parser,bench_ingress_to_write_cycles,14
dmr_parser,bench_lines_per_kcycle,993
dmr_parser,cell_area_um2,7491.69
dmr_parser,core_area_um2,17880.9
dmr_parser,die_area_um2,18173.1
dmr_parser,excepted_endpoints,8
dmr_parser,exceptions,4
dmr_parser,hold_slack_ns,0.008026
dmr_parser,max_delays_ns,1
dmr_parser,period_ns,1
dmr_parser,power_mw,54.758
dmr_parser,setup_slack_ns,0.004299
dmr_parser,synth_cells,41127
dmr_parser,timed_endpoints,39380
dmr_parser,wire_length_um,443969
