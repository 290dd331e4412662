name,figure,value
kahayan_sbm,bench_cells_in_per_4_cycles,2.04
kahayan_sbm,bench_cells_out_per_4_cycles,2.12
kahayan_sbm,bench_cycles,6172
kahayan_sbm,bench_express_latency_cycles,28.52
kahayan_sbm,bench_line_rate_cells_in_per_4_cycles,0.85
kahayan_sbm,bench_line_rate_cells_out_per_4_cycles,0.67
kahayan_sbm,cell_area_um2,2.42739e+06
kahayan_sbm,core_area_um2,5.14382e+06
kahayan_sbm,die_area_um2,5.23557e+06
kahayan_sbm,excepted_endpoints,3334
kahayan_sbm,exceptions,19
kahayan_sbm,hold_slack_ns,-2.96129
kahayan_sbm,max_delays_ns,8
kahayan_sbm,period_ns,8.695
kahayan_sbm,power_mw,110.806
kahayan_sbm,setup_slack_ns,-3.54639
kahayan_sbm,synth_cells,169539
kahayan_sbm,timed_endpoints,110909
kahayan_sbm,wire_length_um,9.9067e+06
