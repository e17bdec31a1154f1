name,figure,value
iqc_chain,bench_coef_cycles,3899
iqc_chain,bench_cycles_per_sample,7
iqc_chain,bench_latency_cycles,7
iqc_chain,cell_area_um2,5284.86
iqc_chain,core_area_um2,13923.3
iqc_chain,die_area_um2,13923.3
iqc_chain,excepted_endpoints,12
iqc_chain,exceptions,6
iqc_chain,hold_slack_ns,0.012598
iqc_chain,max_delays_ns,10.8929
iqc_chain,period_ns,0.8929
iqc_chain,power_mw,41.5951
iqc_chain,setup_slack_ns,0.020927
iqc_chain,synth_cells,30718
iqc_chain,timed_endpoints,23197
iqc_chain,wire_length_um,187558
