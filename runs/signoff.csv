name,figure,value
apricot,bench_cycles,2048
apricot,bench_idle_end_ns,5335.51
apricot,bench_idle_start_ns,4041.91
apricot,bench_row_latency_cycles,6
apricot,bench_samebank_cycles,16
apricot,bench_sustained_end_ns,3931.37
apricot,bench_sustained_start_ns,1522.92
apricot,bench_throughput_pct,93.1
apricot,bench_unpaced_throughput_pct,24.4
apricot,cell_area_um2,6453.63
apricot,core_area_um2,36279.7
apricot,die_area_um2,38323.2
apricot,excepted_endpoints,100
apricot,exceptions,18
apricot,hold_slack_ns,0.005112
apricot,max_delays_ns,1.176
apricot,period_ns,1.176
apricot,power_mw,56.2076
apricot,setup_slack_ns,0.024234
apricot,synth_cells,37858
apricot,timed_endpoints,32316
apricot,wire_length_um,670712
