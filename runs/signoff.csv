name,figure,value
hdr_stitch,bench_latency_cycles,13
hdr_stitch,bench_row_cycles,512
hdr_stitch,bench_traffic_end_ns,75755
hdr_stitch,bench_traffic_start_ns,73917
hdr_stitch,cell_area_um2,13090.9
hdr_stitch,core_area_um2,42672.9
hdr_stitch,die_area_um2,43944.3
hdr_stitch,excepted_endpoints,5240
hdr_stitch,exceptions,10
hdr_stitch,hold_slack_ns,0.001187
hdr_stitch,max_delays_ns,0.889
hdr_stitch,period_ns,0.889
hdr_stitch,power_mw,82.8743
hdr_stitch,setup_slack_ns,0.005486
hdr_stitch,synth_cells,78249
hdr_stitch,timed_endpoints,64614
hdr_stitch,wire_length_um,541054
hdr_stitch_eco1,bench_latency_cycles,13
hdr_stitch_eco1,bench_row_cycles,512
hdr_stitch_eco1,bench_traffic_end_ns,75755
hdr_stitch_eco1,bench_traffic_start_ns,73917
hdr_stitch_eco1,cell_area_um2,13095.3
hdr_stitch_eco1,core_area_um2,42672.9
hdr_stitch_eco1,die_area_um2,43944.3
hdr_stitch_eco1,excepted_endpoints,5240
hdr_stitch_eco1,exceptions,10
hdr_stitch_eco1,hold_slack_ns,0.005823
hdr_stitch_eco1,max_delays_ns,0.889
hdr_stitch_eco1,period_ns,0.889
hdr_stitch_eco1,power_mw,82.8838
hdr_stitch_eco1,setup_slack_ns,0.00548
hdr_stitch_eco1,synth_cells,78249
hdr_stitch_eco1,timed_endpoints,64614
hdr_stitch_eco1,wire_length_um,541084
