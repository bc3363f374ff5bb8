name,figure,value
lismoren_l1p,bench_cycles,188789
lismoren_l1p,bench_extract_latency,3
lismoren_l1p,bench_llr_beats,2032
lismoren_l1p,bench_table_cycles,67481
lismoren_l1p,cell_area_um2,794447
lismoren_l1p,core_area_um2,7.51681e+06
lismoren_l1p,core_aspect_ratio,3.99977
lismoren_l1p,die_area_um2,7.66431e+06
lismoren_l1p,excepted_endpoints,10586
lismoren_l1p,exceptions,13
lismoren_l1p,hold_slack_ns,0.095685
lismoren_l1p,max_delays_ns,12.5
lismoren_l1p,period_ns,12.5
lismoren_l1p,power_mw,189.587
lismoren_l1p,setup_slack_ns,1.42511
lismoren_l1p,synth_cells,59303
lismoren_l1p,timed_endpoints,64168
lismoren_l1p,wire_length_um,4.21845e+06
lismoren_l1p_eco,bench_cycles,188789
lismoren_l1p_eco,bench_extract_latency,3
lismoren_l1p_eco,bench_llr_beats,2032
lismoren_l1p_eco,bench_table_cycles,67481
lismoren_l1p_eco,cell_area_um2,830109
lismoren_l1p_eco,core_area_um2,7.51681e+06
lismoren_l1p_eco,core_aspect_ratio,3.99977
lismoren_l1p_eco,die_area_um2,7.66431e+06
lismoren_l1p_eco,excepted_endpoints,10586
lismoren_l1p_eco,exceptions,13
lismoren_l1p_eco,hold_slack_ns,0.108321
lismoren_l1p_eco,max_delays_ns,12.5
lismoren_l1p_eco,period_ns,12.5
lismoren_l1p_eco,power_mw,191.614
lismoren_l1p_eco,setup_slack_ns,0.765938
lismoren_l1p_eco,synth_cells,59303
lismoren_l1p_eco,timed_endpoints,64168
lismoren_l1p_eco,wire_length_um,4.25068e+06
