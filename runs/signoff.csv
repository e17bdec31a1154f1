name,figure,value
iqc_chain,bench_coef_cycles,3899
iqc_chain,bench_cycles_per_sample,7
iqc_chain,bench_latency_cycles,7
iqc_chain,cell_area_um2,5331.94
iqc_chain,core_area_um2,13923.3
iqc_chain,die_area_um2,13923.3
iqc_chain,excepted_endpoints,12
iqc_chain,exceptions,6
iqc_chain,hold_slack_ns,0.011652
iqc_chain,max_delays_ns,10.8929
iqc_chain,period_ns,0.8929
iqc_chain,power_mw,41.518
iqc_chain,setup_slack_ns,0.047063
iqc_chain,synth_cells,30506
iqc_chain,timed_endpoints,23373
iqc_chain,wire_length_um,185164
iqc_chain-b0,bench_coef_cycles,3899
iqc_chain-b0,bench_cycles_per_sample,7
iqc_chain-b0,bench_latency_cycles,7
iqc_chain-b0,cell_area_um2,5331.94
iqc_chain-b0,core_area_um2,13923.3
iqc_chain-b0,die_area_um2,13923.3
iqc_chain-b0,excepted_endpoints,504
iqc_chain-b0,exceptions,8
iqc_chain-b0,hold_slack_ns,0.011652
iqc_chain-b0,max_delays_ns,10.8929
iqc_chain-b0,multicycles,3
iqc_chain-b0,period_ns,0.8929
iqc_chain-b0,power_mw,41.5186
iqc_chain-b0,setup_slack_ns,0.034331
iqc_chain-b0,synth_cells,30615
iqc_chain-b0,timed_endpoints,23373
iqc_chain-b0,wire_length_um,185360
iqc_chain_1200,bench_coef_cycles,3899
iqc_chain_1200,bench_cycles_per_sample,7
iqc_chain_1200,bench_latency_cycles,7
iqc_chain_1200,cell_area_um2,5392
iqc_chain_1200,core_area_um2,13923.3
iqc_chain_1200,die_area_um2,13923.3
iqc_chain_1200,excepted_endpoints,12
iqc_chain_1200,exceptions,6
iqc_chain_1200,hold_slack_ns,0.01148
iqc_chain_1200,max_delays_ns,10.8333
iqc_chain_1200,period_ns,0.8333
iqc_chain_1200,power_mw,44.5707
iqc_chain_1200,setup_slack_ns,0.020635
iqc_chain_1200,synth_cells,30506
iqc_chain_1200,timed_endpoints,23387
iqc_chain_1200,wire_length_um,185283
iqc_top,bench_coef_cycles,3899
iqc_top,bench_cycles_per_sample,7
iqc_top,bench_latency_cycles,7
iqc_top,cell_area_um2,2761.5
iqc_top,core_area_um2,137901
iqc_top,die_area_um2,137901
iqc_top,excepted_endpoints,992
iqc_top,exceptions,12
iqc_top,hold_slack_ns,0.009348
iqc_top,max_delays_ns,10.8929
iqc_top,period_ns,0.8929
iqc_top,power_mw,339.58
iqc_top,setup_slack_ns,0.037118
iqc_top,synth_cells,11600
iqc_top,timed_endpoints,18320
iqc_top,wire_length_um,484216
iqc_top-b0,bench_coef_cycles,3899
iqc_top-b0,bench_cycles_per_sample,7
iqc_top-b0,bench_latency_cycles,7
iqc_top-b0,cell_area_um2,2761.5
iqc_top-b0,core_area_um2,137901
iqc_top-b0,die_area_um2,137901
iqc_top-b0,excepted_endpoints,994
iqc_top-b0,exceptions,13
iqc_top-b0,hold_slack_ns,0.009351
iqc_top-b0,max_delays_ns,10.8929
iqc_top-b0,period_ns,0.8929
iqc_top-b0,power_mw,339.581
iqc_top-b0,setup_slack_ns,0.037199
iqc_top-b0,synth_cells,11807
iqc_top-b0,timed_endpoints,18322
iqc_top-b0,wire_length_um,484592
iqc_top_1200,bench_coef_cycles,3899
iqc_top_1200,bench_cycles_per_sample,7
iqc_top_1200,bench_latency_cycles,7
iqc_top_1200,cell_area_um2,2670.46
iqc_top_1200,core_area_um2,137901
iqc_top_1200,die_area_um2,137901
iqc_top_1200,excepted_endpoints,994
iqc_top_1200,exceptions,13
iqc_top_1200,hold_slack_ns,0.00931
iqc_top_1200,max_delays_ns,10.8333
iqc_top_1200,period_ns,0.8333
iqc_top_1200,power_mw,363.923
iqc_top_1200,setup_slack_ns,0.022364
iqc_top_1200,synth_cells,11791
iqc_top_1200,timed_endpoints,18320
iqc_top_1200,wire_length_um,469083
