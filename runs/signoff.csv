name,figure,value
vpe,bench_candidate_cycles,32
vpe,bench_products_per_cycle,4
vpe,cell_area_um2,604676
vpe,core_area_um2,1.7881e+06
vpe,die_area_um2,1.81098e+06
vpe,excepted_endpoints,4850
vpe,exceptions,23
vpe,hold_slack_ns,0.122624
vpe,max_delays_ns,66.881
vpe,period_ns,8.474
vpe,power_mw,39.8025
vpe,setup_slack_ns,0.072712
vpe,synth_cells,31808
vpe,timed_endpoints,21655
vpe,wire_length_um,2.34605e+06
