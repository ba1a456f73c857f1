name,figure,value
hdr_stitch,bench_latency_cycles,13
hdr_stitch,bench_row_cycles,512
hdr_stitch,bench_traffic_end_ns,75755
hdr_stitch,bench_traffic_start_ns,73917
hdr_stitch,cell_area_um2,13205.3
hdr_stitch,core_area_um2,42672.9
hdr_stitch,die_area_um2,43944.3
hdr_stitch,excepted_endpoints,5244
hdr_stitch,exceptions,10
hdr_stitch,hold_slack_ns,0.005886
hdr_stitch,max_delays_ns,0.889
hdr_stitch,period_ns,0.889
hdr_stitch,power_mw,82.4512
hdr_stitch,setup_slack_ns,0.001799
hdr_stitch,synth_cells,79188
hdr_stitch,timed_endpoints,64626
hdr_stitch,wire_length_um,542238
