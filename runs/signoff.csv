name,figure,value
proj_cluster,bench_cycles_per_event,10.75
proj_cluster,cell_area_um2,13569.4
proj_cluster,core_area_um2,209273
proj_cluster,die_area_um2,209879
proj_cluster,excepted_endpoints,0
proj_cluster,exceptions,2
proj_cluster,hold_slack_ns,-0.012453
proj_cluster,period_ns,0.9375
proj_cluster,power_mw,210.489
proj_cluster,setup_slack_ns,-0.086163
proj_cluster,synth_cells,62889
proj_cluster,timed_endpoints,85698
proj_cluster,wire_length_um,1.84952e+06
proj_tile,bench_cycles_per_event,10.75
proj_tile,cell_area_um2,4943.71
proj_tile,core_area_um2,8265.59
proj_tile,die_area_um2,8474.87
proj_tile,excepted_endpoints,0
proj_tile,exceptions,2
proj_tile,hold_slack_ns,0.004934
proj_tile,period_ns,0.9375
proj_tile,power_mw,5.58198
proj_tile,setup_slack_ns,0.023665
proj_tile,synth_cells,32021
proj_tile,timed_endpoints,19106
proj_tile,wire_length_um,138584
