name,figure,value
iqc_chain,bench_coef_cycles,3899
iqc_chain,bench_cycles_per_sample,7
iqc_chain,bench_latency_cycles,7
iqc_chain,cell_area_um2,5374.83
iqc_chain,core_area_um2,13923.3
iqc_chain,die_area_um2,13923.3
iqc_chain,excepted_endpoints,12
iqc_chain,exceptions,6
iqc_chain,hold_slack_ns,0.011538
iqc_chain,max_delays_ns,10.8929
iqc_chain,period_ns,0.8929
iqc_chain,power_mw,41.6562
iqc_chain,setup_slack_ns,0.045386
iqc_chain,synth_cells,30829
iqc_chain,timed_endpoints,23251
iqc_chain,wire_length_um,188189
iqc_top,bench_coef_cycles,3899
iqc_top,bench_cycles_per_sample,7
iqc_top,bench_latency_cycles,7
iqc_top,cell_area_um2,3216.73
iqc_top,core_area_um2,137901
iqc_top,die_area_um2,137901
iqc_top,excepted_endpoints,992
iqc_top,exceptions,12
iqc_top,hold_slack_ns,0.009844
iqc_top,max_delays_ns,10.8929
iqc_top,period_ns,0.8929
iqc_top,power_mw,340.045
iqc_top,setup_slack_ns,0.036726
iqc_top,synth_cells,11598
iqc_top,timed_endpoints,18474
iqc_top,wire_length_um,529107
