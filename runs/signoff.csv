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
vpe-eco,bench_candidate_cycles,32
vpe-eco,bench_products_per_cycle,4
vpe-eco,bench_unaligned_products_per_cycle,3.2
vpe-eco,cell_area_um2,610859
vpe-eco,core_area_um2,1.80007e+06
vpe-eco,die_area_um2,1.82303e+06
vpe-eco,excepted_endpoints,4822
vpe-eco,exceptions,23
vpe-eco,hold_slack_ns,0.086919
vpe-eco,max_delays_ns,66.881
vpe-eco,period_ns,8.474
vpe-eco,power_mw,40.2113
vpe-eco,setup_slack_ns,0.117859
vpe-eco,synth_cells,32000
vpe-eco,timed_endpoints,21936
vpe-eco,wire_length_um,2.41687e+06
vpe133,bench_candidate_cycles,32
vpe133,bench_products_per_cycle,4
vpe133,bench_unaligned_products_per_cycle,3.2
vpe133,cell_area_um2,613222
vpe133,core_area_um2,1.80007e+06
vpe133,die_area_um2,1.82303e+06
vpe133,excepted_endpoints,4810
vpe133,exceptions,22
vpe133,hold_slack_ns,0.076289
vpe133,max_delays_ns,60.833
vpe133,period_ns,7.5
vpe133,power_mw,44.8599
vpe133,setup_slack_ns,0.066165
vpe133,synth_cells,32245
vpe133,timed_endpoints,21936
vpe133,wire_length_um,2.35957e+06
vpe_lp,bench_candidate_cycles,32
vpe_lp,bench_products_per_cycle,4
vpe_lp,bench_unaligned_products_per_cycle,3.2
vpe_lp,cell_area_um2,645418
vpe_lp,core_area_um2,1.80007e+06
vpe_lp,die_area_um2,1.82303e+06
vpe_lp,excepted_endpoints,4838
vpe_lp,exceptions,23
vpe_lp,hold_slack_ns,0.130777
vpe_lp,max_delays_ns,66.881
vpe_lp,period_ns,8.474
vpe_lp,power_mw,26.1872
vpe_lp,setup_slack_ns,0.030583
vpe_lp,synth_cells,33832
vpe_lp,timed_endpoints,22055
vpe_lp,wire_length_um,2.50283e+06
vpe_lp-eco,bench_candidate_cycles,32
vpe_lp-eco,bench_products_per_cycle,4
vpe_lp-eco,bench_unaligned_products_per_cycle,3.2
vpe_lp-eco,cell_area_um2,645418
vpe_lp-eco,core_area_um2,1.80007e+06
vpe_lp-eco,die_area_um2,1.82303e+06
vpe_lp-eco,excepted_endpoints,4840
vpe_lp-eco,exceptions,23
vpe_lp-eco,hold_slack_ns,0.130777
vpe_lp-eco,max_delays_ns,66.881
vpe_lp-eco,period_ns,8.474
vpe_lp-eco,power_mw,26.1979
vpe_lp-eco,setup_slack_ns,0.028376
vpe_lp-eco,synth_cells,33756
vpe_lp-eco,timed_endpoints,22059
vpe_lp-eco,wire_length_um,2.50475e+06
vpe_lp-fix,bench_candidate_cycles,32
vpe_lp-fix,bench_products_per_cycle,4
vpe_lp-fix,bench_unaligned_products_per_cycle,3.2
vpe_lp-fix,cell_area_um2,653003
vpe_lp-fix,core_area_um2,1.80007e+06
vpe_lp-fix,die_area_um2,1.82303e+06
vpe_lp-fix,excepted_endpoints,4837
vpe_lp-fix,exceptions,23
vpe_lp-fix,hold_slack_ns,0.096104
vpe_lp-fix,max_delays_ns,66.881
vpe_lp-fix,period_ns,8.474
vpe_lp-fix,power_mw,26.5236
vpe_lp-fix,setup_slack_ns,0.437253
vpe_lp-fix,synth_cells,33828
vpe_lp-fix,timed_endpoints,22084
vpe_lp-fix,wire_length_um,2.53615e+06
vpe_w8k,bench_candidate_cycles,32
vpe_w8k,bench_full_search_candidate_cycles,32
vpe_w8k,bench_products_per_cycle,4
vpe_w8k,bench_unaligned_products_per_cycle,3.2
vpe_w8k,cell_area_um2,653088
vpe_w8k,core_area_um2,1.97409e+06
vpe_w8k,die_area_um2,1.99813e+06
vpe_w8k,excepted_endpoints,4875
vpe_w8k,exceptions,23
vpe_w8k,hold_slack_ns,0.090753
vpe_w8k,max_delays_ns,66.881
vpe_w8k,period_ns,8.474
vpe_w8k,power_mw,27.3477
vpe_w8k,setup_slack_ns,0.58229
vpe_w8k,synth_cells,33798
vpe_w8k,timed_endpoints,22191
vpe_w8k,wire_length_um,2.4769e+06
