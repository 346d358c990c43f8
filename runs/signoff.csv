name,figure,value
dsv_tile,bench_segment_cycles,256
dsv_tile,cell_area_um2,3939.84
dsv_tile,core_area_um2,6808.22
dsv_tile,die_area_um2,7261.07
dsv_tile,excepted_endpoints,0
dsv_tile,exceptions,2
dsv_tile,hold_slack_ns,0.011689
dsv_tile,period_ns,0.941
dsv_tile,power_mw,5.86338
dsv_tile,setup_slack_ns,0.025374
dsv_tile,synth_cells,27698
dsv_tile,timed_endpoints,17037
dsv_tile,wire_length_um,99741.9
