name,figure,value
vpe,bench_candidate_cycles,32
vpe,bench_products_per_cycle,4
vpe,bench_unaligned_products_per_cycle,3.2
vpe,cell_area_um2,608724
vpe,core_area_um2,1.80007e+06
vpe,die_area_um2,1.82303e+06
vpe,excepted_endpoints,4820
vpe,exceptions,23
vpe,hold_slack_ns,0.088411
vpe,max_delays_ns,66.881
vpe,period_ns,8.474
vpe,power_mw,40.1059
vpe,setup_slack_ns,0.35063
vpe,synth_cells,31976
vpe,timed_endpoints,21930
vpe,wire_length_um,2.34014e+06
