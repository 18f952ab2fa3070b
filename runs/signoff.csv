name,figure,value
tenby_wsb,bench_child_rows_per_kcycle,499
tenby_wsb,bench_cycles,3750
tenby_wsb,bench_dense_rows_per_kcycle,358
tenby_wsb,bench_idle_end_ns,2179
tenby_wsb,bench_idle_start_ns,96
tenby_wsb,bench_lanes,8
tenby_wsb,bench_partial_end_ns,3006
tenby_wsb,bench_partial_start_ns,2427
tenby_wsb,bench_rle_rows_per_kcycle,349
tenby_wsb,bench_window_end_ns,3004
tenby_wsb,bench_window_start_ns,2428
tenby_wsb,cell_area_um2,3241.32
tenby_wsb,core_area_um2,168443
tenby_wsb,die_area_um2,171082
tenby_wsb,excepted_endpoints,471
tenby_wsb,exceptions,16
tenby_wsb,hold_slack_ns,0.006006
tenby_wsb,max_delays_ns,14.352
tenby_wsb,period_ns,1.176
tenby_wsb,power_mw,121.622
tenby_wsb,row_rate_per_child,0.998
tenby_wsb,setup_slack_ns,0.029398
tenby_wsb,synth_cells,13998
tenby_wsb,timed_endpoints,24034
tenby_wsb,wire_length_um,449763
tenby_wsb-credit_clear,bench_child_rows_per_kcycle,499
tenby_wsb-credit_clear,bench_cycles,3750
tenby_wsb-credit_clear,bench_dense_rows_per_kcycle,358
tenby_wsb-credit_clear,bench_idle_end_ns,2179
tenby_wsb-credit_clear,bench_idle_start_ns,96
tenby_wsb-credit_clear,bench_lanes,8
tenby_wsb-credit_clear,bench_partial_end_ns,3006
tenby_wsb-credit_clear,bench_partial_start_ns,2427
tenby_wsb-credit_clear,bench_rle_rows_per_kcycle,349
tenby_wsb-credit_clear,bench_window_end_ns,3004
tenby_wsb-credit_clear,bench_window_start_ns,2428
tenby_wsb-credit_clear,cell_area_um2,3259.78
tenby_wsb-credit_clear,core_area_um2,168443
tenby_wsb-credit_clear,die_area_um2,171082
tenby_wsb-credit_clear,excepted_endpoints,475
tenby_wsb-credit_clear,exceptions,16
tenby_wsb-credit_clear,hold_slack_ns,0.006581
tenby_wsb-credit_clear,max_delays_ns,14.352
tenby_wsb-credit_clear,period_ns,1.176
tenby_wsb-credit_clear,power_mw,253.953
tenby_wsb-credit_clear,row_rate_per_child,0.998
tenby_wsb-credit_clear,setup_slack_ns,0.026762
tenby_wsb-credit_clear,synth_cells,14131
tenby_wsb-credit_clear,timed_endpoints,24062
tenby_wsb-credit_clear,wire_length_um,453580
tenby_wsb-idle_irq,bench_child_rows_per_kcycle,499
tenby_wsb-idle_irq,bench_cycles,3750
tenby_wsb-idle_irq,bench_dense_rows_per_kcycle,358
tenby_wsb-idle_irq,bench_idle_end_ns,2179
tenby_wsb-idle_irq,bench_idle_start_ns,96
tenby_wsb-idle_irq,bench_lanes,8
tenby_wsb-idle_irq,bench_partial_end_ns,3006
tenby_wsb-idle_irq,bench_partial_start_ns,2427
tenby_wsb-idle_irq,bench_rle_rows_per_kcycle,349
tenby_wsb-idle_irq,bench_window_end_ns,3004
tenby_wsb-idle_irq,bench_window_start_ns,2428
tenby_wsb-idle_irq,cell_area_um2,3244.04
tenby_wsb-idle_irq,core_area_um2,168443
tenby_wsb-idle_irq,die_area_um2,171082
tenby_wsb-idle_irq,excepted_endpoints,471
tenby_wsb-idle_irq,exceptions,16
tenby_wsb-idle_irq,hold_slack_ns,0.006005
tenby_wsb-idle_irq,max_delays_ns,14.352
tenby_wsb-idle_irq,period_ns,1.176
tenby_wsb-idle_irq,power_mw,121.623
tenby_wsb-idle_irq,row_rate_per_child,0.998
tenby_wsb-idle_irq,setup_slack_ns,0.029395
tenby_wsb-idle_irq,synth_cells,14071
tenby_wsb-idle_irq,timed_endpoints,24038
tenby_wsb-idle_irq,wire_length_um,450201
wsb_bank,bench_child_rows_per_kcycle,499
wsb_bank,bench_cycles,3750
wsb_bank,bench_dense_rows_per_kcycle,358
wsb_bank,bench_idle_end_ns,2179
wsb_bank,bench_idle_start_ns,96
wsb_bank,bench_lanes,8
wsb_bank,bench_partial_end_ns,3006
wsb_bank,bench_partial_start_ns,2427
wsb_bank,bench_rle_rows_per_kcycle,349
wsb_bank,bench_window_end_ns,3004
wsb_bank,bench_window_start_ns,2428
wsb_bank,cell_area_um2,6128.66
wsb_bank,core_area_um2,15775.8
wsb_bank,die_area_um2,15910.6
wsb_bank,excepted_endpoints,0
wsb_bank,exceptions,4
wsb_bank,hold_slack_ns,9e-05
wsb_bank,period_ns,1.176
wsb_bank,power_mw,13.9682
wsb_bank,setup_slack_ns,0.004197
wsb_bank,synth_cells,40401
wsb_bank,timed_endpoints,24316
wsb_bank,wire_length_um,407985
wsb_bank-credit_clear,bench_child_rows_per_kcycle,499
wsb_bank-credit_clear,bench_cycles,3750
wsb_bank-credit_clear,bench_dense_rows_per_kcycle,358
wsb_bank-credit_clear,bench_idle_end_ns,2179
wsb_bank-credit_clear,bench_idle_start_ns,96
wsb_bank-credit_clear,bench_lanes,8
wsb_bank-credit_clear,bench_partial_end_ns,3006
wsb_bank-credit_clear,bench_partial_start_ns,2427
wsb_bank-credit_clear,bench_rle_rows_per_kcycle,349
wsb_bank-credit_clear,bench_window_end_ns,3004
wsb_bank-credit_clear,bench_window_start_ns,2428
wsb_bank-credit_clear,cell_area_um2,6230.62
wsb_bank-credit_clear,core_area_um2,15775.8
wsb_bank-credit_clear,die_area_um2,15910.6
wsb_bank-credit_clear,excepted_endpoints,0
wsb_bank-credit_clear,exceptions,4
wsb_bank-credit_clear,hold_slack_ns,8.6e-05
wsb_bank-credit_clear,period_ns,1.176
wsb_bank-credit_clear,power_mw,30.7224
wsb_bank-credit_clear,setup_slack_ns,0.01049
wsb_bank-credit_clear,synth_cells,40419
wsb_bank-credit_clear,timed_endpoints,24316
wsb_bank-credit_clear,wire_length_um,419884
