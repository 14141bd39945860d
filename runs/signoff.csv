name,figure,value
rast_tile,bench_tile_latency_cycles,17
rast_tile,cell_area_um2,4160.61
rast_tile,core_area_um2,7279.5
rast_tile,die_area_um2,7652.75
rast_tile,excepted_endpoints,0
rast_tile,exceptions,2
rast_tile,hold_slack_ns,0.008373
rast_tile,period_ns,1
rast_tile,power_mw,8.93293
rast_tile,setup_slack_ns,0.056981
rast_tile,synth_cells,24996
rast_tile,timed_endpoints,13766
rast_tile,wire_length_um,111247
