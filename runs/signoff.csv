name,figure,value
proj_tile,bench_cycles_per_event,10.755
proj_tile,cell_area_um2,4867.26
proj_tile,core_area_um2,7803.67
proj_tile,die_area_um2,8015.73
proj_tile,excepted_endpoints,0
proj_tile,exceptions,2
proj_tile,hold_slack_ns,0.001755
proj_tile,period_ns,0.9375
proj_tile,power_mw,5.39775
proj_tile,setup_slack_ns,0.031852
proj_tile,synth_cells,31029
proj_tile,timed_endpoints,19030
proj_tile,wire_length_um,132016
