name,figure,value
dsv_tile,bench_segment_cycles,256
dsv_tile,cell_area_um2,3848.01
dsv_tile,core_area_um2,6808.22
dsv_tile,die_area_um2,7261.07
dsv_tile,excepted_endpoints,0
dsv_tile,exceptions,2
dsv_tile,hold_slack_ns,0.012101
dsv_tile,period_ns,0.941
dsv_tile,power_mw,5.83035
dsv_tile,setup_slack_ns,0.013159
dsv_tile,synth_cells,27698
dsv_tile,timed_endpoints,17037
dsv_tile,wire_length_um,100457
dsv_top,bench_segment_cycles,256
dsv_top,cell_area_um2,6529.35
dsv_top,core_area_um2,109064
dsv_top,die_area_um2,109064
dsv_top,excepted_endpoints,4
dsv_top,exceptions,8
dsv_top,hold_slack_ns,0.003831
dsv_top,max_delays_ns,0.941
dsv_top,period_ns,0.941
dsv_top,power_mw,111.899
dsv_top,setup_slack_ns,0.00271
dsv_top,synth_cells,40348
dsv_top,timed_endpoints,47893
dsv_top,wire_length_um,683369
