name,figure,value
proj_tile,bench_cycles_per_event,10.755
proj_tile,cell_area_um2,4835.54
proj_tile,core_area_um2,7812.74
proj_tile,die_area_um2,8029.07
proj_tile,excepted_endpoints,0
proj_tile,exceptions,2
proj_tile,hold_slack_ns,0.007752
proj_tile,period_ns,0.9375
proj_tile,power_mw,5.36506
proj_tile,setup_slack_ns,0.03969
proj_tile,synth_cells,31152
proj_tile,timed_endpoints,18990
proj_tile,wire_length_um,130199
