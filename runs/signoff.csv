name,figure,value
vex_asap7,bench_alu_cycles_per_op,1.99
vex_asap7,bench_full_load_end_ns,837
vex_asap7,bench_full_load_start_ns,380
vex_asap7,bench_idle_end_ns,539
vex_asap7,bench_idle_start_ns,95
vex_asap7,bench_mac_cycles_per_op,2
vex_asap7,bench_mul_slices,2
vex_asap7,bench_overlap_alu_cycles_per_op,4
vex_asap7,bench_partial_end_ns,594
vex_asap7,bench_partial_start_ns,97
vex_asap7,cell_area_um2,4299.28
vex_asap7,core_area_um2,9980.01
vex_asap7,die_area_um2,10416.2
vex_asap7,excepted_endpoints,0
vex_asap7,exceptions,7
vex_asap7,hold_slack_ns,0.010817
vex_asap7,period_ns,1.111
vex_asap7,power_mw,6.4803
vex_asap7,setup_slack_ns,0.0164
vex_asap7,synth_cells,26116
vex_asap7,timed_endpoints,23884
vex_asap7,wire_length_um,174048
vex_asap7_1ghz,bench_alu_cycles_per_op,1.99
vex_asap7_1ghz,bench_full_load_end_ns,753
vex_asap7_1ghz,bench_full_load_start_ns,341
vex_asap7_1ghz,bench_idle_end_ns,485
vex_asap7_1ghz,bench_idle_start_ns,85
vex_asap7_1ghz,bench_mac_cycles_per_op,2
vex_asap7_1ghz,bench_mul_slices,2
vex_asap7_1ghz,bench_overlap_alu_cycles_per_op,4
vex_asap7_1ghz,bench_partial_end_ns,535
vex_asap7_1ghz,bench_partial_start_ns,87
vex_asap7_1ghz,cell_area_um2,4349.72
vex_asap7_1ghz,core_area_um2,9980.01
vex_asap7_1ghz,die_area_um2,10416.2
vex_asap7_1ghz,excepted_endpoints,0
vex_asap7_1ghz,exceptions,7
vex_asap7_1ghz,hold_slack_ns,0.009887
vex_asap7_1ghz,period_ns,1
vex_asap7_1ghz,power_mw,7.16621
vex_asap7_1ghz,setup_slack_ns,0.01899
vex_asap7_1ghz,synth_cells,26342
vex_asap7_1ghz,timed_endpoints,23884
vex_asap7_1ghz,wire_length_um,174297
vex_sg13g2,bench_alu_cycles_per_op,1.99
vex_sg13g2,bench_full_load_end_ns,4183
vex_sg13g2,bench_full_load_start_ns,1895
vex_sg13g2,bench_idle_end_ns,2694
vex_sg13g2,bench_idle_start_ns,473
vex_sg13g2,bench_mac_cycles_per_op,4
vex_sg13g2,bench_mul_slices,1
vex_sg13g2,bench_overlap_alu_cycles_per_op,4
vex_sg13g2,bench_partial_end_ns,2972
vex_sg13g2,bench_partial_start_ns,484
vex_sg13g2,cell_area_um2,553795
vex_sg13g2,core_area_um2,1.24752e+06
vex_sg13g2,die_area_um2,1.2846e+06
vex_sg13g2,excepted_endpoints,0
vex_sg13g2,exceptions,7
vex_sg13g2,hold_slack_ns,0.102914
vex_sg13g2,period_ns,5.555
vex_sg13g2,power_mw,32.13
vex_sg13g2,setup_slack_ns,0.052317
vex_sg13g2,synth_cells,31940
vex_sg13g2,timed_endpoints,19909
vex_sg13g2,wire_length_um,1.97299e+06
