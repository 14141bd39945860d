name,figure,value
rast_tile,bench_tile_latency_cycles,17
rast_tile,bench_tile_latency_max_cycles,17
rast_tile,bench_tile_latency_min_cycles,17
rast_tile,bench_tile_latency_stamps,12890
rast_tile,cell_area_um2,4179.01
rast_tile,core_area_um2,7279.5
rast_tile,die_area_um2,7652.75
rast_tile,excepted_endpoints,0
rast_tile,exceptions,2
rast_tile,hold_slack_ns,0.011893
rast_tile,period_ns,1
rast_tile,power_mw,7.5901
rast_tile,setup_slack_ns,0.057238
rast_tile,synth_cells,24960
rast_tile,timed_endpoints,13706
rast_tile,wire_length_um,112782
rast_top,bench_latency_cycles,22
rast_top,bench_latency_max_cycles,22
rast_top,bench_latency_min_cycles,22
rast_top,bench_latency_stamps,8
rast_top,bench_px_per_cycle,16
rast_top,cell_area_um2,12630.3
rast_top,core_area_um2,245799
rast_top,die_area_um2,256044
rast_top,excepted_endpoints,356
rast_top,exceptions,8
rast_top,hold_slack_ns,0.00804
rast_top,latency_spread_cycles,0
rast_top,max_delays_ns,11
rast_top,period_ns,1
rast_top,power_mw,138.922
rast_top,setup_slack_ns,0.007025
rast_top,synth_cells,60523
rast_top,timed_endpoints,63212
rast_top,wire_length_um,1.21284e+06
