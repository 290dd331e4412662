name,figure,value
kahayan_sbm,bench_cells_in_per_4_cycles,2.04
kahayan_sbm,bench_cells_out_per_4_cycles,2.08
kahayan_sbm,bench_cycles,6171
kahayan_sbm,bench_express_latency_cycles,28.52
kahayan_sbm,bench_full_cell_cells_in_per_4_cycles,1.991
kahayan_sbm,bench_full_cell_cells_out_per_4_cycles,1.97
kahayan_sbm,bench_line_rate_cells_in_per_4_cycles,0.86
kahayan_sbm,bench_line_rate_cells_out_per_4_cycles,0.67
kahayan_sbm,bench_spaced_express_latency_cycles,47.01
kahayan_sbm,cell_area_um2,2.44683e+06
kahayan_sbm,core_area_um2,5.14382e+06
kahayan_sbm,die_area_um2,5.23557e+06
kahayan_sbm,excepted_endpoints,3372
kahayan_sbm,exceptions,19
kahayan_sbm,hold_slack_ns,0.030808
kahayan_sbm,max_delays_ns,8
kahayan_sbm,period_ns,8.695
kahayan_sbm,power_mw,101.278
kahayan_sbm,setup_slack_ns,-0.456455
kahayan_sbm,synth_cells,177282
kahayan_sbm,timed_endpoints,114191
kahayan_sbm,wire_length_um,1.01597e+07
