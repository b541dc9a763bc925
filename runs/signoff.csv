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
apricot_handshake,bench_cycles,2048
apricot_handshake,bench_idle_end_ns,5335.51
apricot_handshake,bench_idle_start_ns,4041.91
apricot_handshake,bench_row_latency_cycles,6
apricot_handshake,bench_samebank_cycles,16
apricot_handshake,bench_sustained_end_ns,3931.37
apricot_handshake,bench_sustained_start_ns,1522.92
apricot_handshake,bench_throughput_pct,93.1
apricot_handshake,bench_unpaced_throughput_pct,24.4
apricot_handshake,cell_area_um2,6454.19
apricot_handshake,core_area_um2,36279.7
apricot_handshake,die_area_um2,38323.2
apricot_handshake,excepted_endpoints,100
apricot_handshake,exceptions,17
apricot_handshake,hold_slack_ns,0.005663
apricot_handshake,max_delays_ns,1.176
apricot_handshake,period_ns,1.176
apricot_handshake,power_mw,56.2045
apricot_handshake,setup_slack_ns,0.021377
apricot_handshake,synth_cells,37884
apricot_handshake,timed_endpoints,39188
apricot_handshake,wire_length_um,670741
apricot_status,bench_cycles,2048
apricot_status,bench_idle_end_ns,5335.51
apricot_status,bench_idle_start_ns,4041.91
apricot_status,bench_row_latency_cycles,6
apricot_status,bench_samebank_cycles,16
apricot_status,bench_sustained_end_ns,3931.37
apricot_status,bench_sustained_start_ns,1522.92
apricot_status,bench_throughput_pct,93.1
apricot_status,bench_unpaced_throughput_pct,24.4
apricot_status,cell_area_um2,6453.63
apricot_status,core_area_um2,36279.7
apricot_status,die_area_um2,38323.2
apricot_status,excepted_endpoints,100
apricot_status,exceptions,17
apricot_status,hold_slack_ns,0.0055
apricot_status,max_delays_ns,1.176
apricot_status,period_ns,1.176
apricot_status,power_mw,56.2042
apricot_status,setup_slack_ns,0.022995
apricot_status,synth_cells,37857
apricot_status,timed_endpoints,39183
apricot_status,wire_length_um,670598
