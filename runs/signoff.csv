name,figure,value
lismoren_l1p,bench_cycles,186683
lismoren_l1p,bench_extract_latency,3
lismoren_l1p,bench_llr_beats,3032
lismoren_l1p,bench_table_cycles,67632
lismoren_l1p,cell_area_um2,786204
lismoren_l1p,core_area_um2,7.51681e+06
lismoren_l1p,core_aspect_ratio,3.99977
lismoren_l1p,die_area_um2,7.66431e+06
lismoren_l1p,excepted_endpoints,10583
lismoren_l1p,exceptions,13
lismoren_l1p,hold_slack_ns,0.134878
lismoren_l1p,max_delays_ns,12.5
lismoren_l1p,period_ns,12.5
lismoren_l1p,power_mw,188.745
lismoren_l1p,setup_slack_ns,1.31707
lismoren_l1p,synth_cells,60035
lismoren_l1p,timed_endpoints,64130
lismoren_l1p,wire_length_um,4.17214e+06
lismoren_l1p_eco,bench_cycles,186683
lismoren_l1p_eco,bench_extract_latency,3
lismoren_l1p_eco,bench_llr_beats,3032
lismoren_l1p_eco,bench_table_cycles,67632
lismoren_l1p_eco,cell_area_um2,824078
lismoren_l1p_eco,core_area_um2,7.51681e+06
lismoren_l1p_eco,core_aspect_ratio,3.99977
lismoren_l1p_eco,die_area_um2,7.66431e+06
lismoren_l1p_eco,excepted_endpoints,10583
lismoren_l1p_eco,exceptions,13
lismoren_l1p_eco,hold_slack_ns,0.136923
lismoren_l1p_eco,max_delays_ns,12.5
lismoren_l1p_eco,period_ns,12.5
lismoren_l1p_eco,power_mw,190.804
lismoren_l1p_eco,setup_slack_ns,1.18206
lismoren_l1p_eco,synth_cells,60035
lismoren_l1p_eco,timed_endpoints,64130
lismoren_l1p_eco,wire_length_um,4.21147e+06
lismoren_l1p_eco2,bench_cycles,186728
lismoren_l1p_eco2,bench_extract_latency,3
lismoren_l1p_eco2,bench_llr_beats,3032
lismoren_l1p_eco2,bench_table_cycles,67632
lismoren_l1p_eco2,cell_area_um2,827634
lismoren_l1p_eco2,core_area_um2,7.51681e+06
lismoren_l1p_eco2,core_aspect_ratio,3.99977
lismoren_l1p_eco2,die_area_um2,7.66431e+06
lismoren_l1p_eco2,excepted_endpoints,10608
lismoren_l1p_eco2,exceptions,13
lismoren_l1p_eco2,hold_slack_ns,0.136923
lismoren_l1p_eco2,max_delays_ns,12.5
lismoren_l1p_eco2,period_ns,12.5
lismoren_l1p_eco2,power_mw,190.951
lismoren_l1p_eco2,setup_slack_ns,1.18207
lismoren_l1p_eco2,synth_cells,59515
lismoren_l1p_eco2,timed_endpoints,64269
lismoren_l1p_eco2,wire_length_um,4.31305e+06
