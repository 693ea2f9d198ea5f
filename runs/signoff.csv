name,figure,value
dmr_lane,bench_ingress_to_write_cycles,14
dmr_lane,bench_lines_per_kcycle,984
dmr_lane,cell_area_um2,4702.56
dmr_lane,core_area_um2,14011
dmr_lane,die_area_um2,14267.8
dmr_lane,excepted_endpoints,8
dmr_lane,exceptions,4
dmr_lane,hold_slack_ns,0.007062
dmr_lane,max_delays_ns,1
dmr_lane,period_ns,1
dmr_lane,power_mw,38.4952
dmr_lane,setup_slack_ns,0.006525
dmr_lane,synth_cells,18495
dmr_lane,timed_endpoints,35900
dmr_lane,wire_length_um,237863
dmr_parser,bench_ingress_to_write_cycles,14
dmr_parser,bench_lines_per_kcycle,984
dmr_parser,cell_area_um2,7211.95
dmr_parser,core_area_um2,17880.9
dmr_parser,die_area_um2,18173.1
dmr_parser,excepted_endpoints,8
dmr_parser,exceptions,4
dmr_parser,hold_slack_ns,0.005662
dmr_parser,max_delays_ns,1
dmr_parser,period_ns,1
dmr_parser,power_mw,54.3568
dmr_parser,setup_slack_ns,0.006172
dmr_parser,synth_cells,39272
dmr_parser,timed_endpoints,38782
dmr_parser,wire_length_um,431055
