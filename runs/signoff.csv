name,figure,value
scx_lane,bench_dispatch_rows_per_cycle,0.984
scx_lane,bench_mixed_gbps,250.6
scx_lane,bench_row_gbps,219.3
scx_lane,bench_rows_per_cycle,0.857
scx_lane,bench_tokens_per_row,4.501
scx_lane,cell_area_um2,6030.8
scx_lane,core_area_um2,14765.7
scx_lane,die_area_um2,15314.4
scx_lane,excepted_endpoints,98
scx_lane,exceptions,12
scx_lane,hold_slack_ns,0.00554
scx_lane,max_delays_ns,1
scx_lane,period_ns,1
scx_lane,power_mw,51.6279
scx_lane,setup_slack_ns,0.016865
scx_lane,synth_cells,33022
scx_lane,timed_endpoints,51010
scx_lane,wire_length_um,205551
scx_top,bench_dispatch_rows_per_cycle,0.984
scx_top,bench_mixed_gbps,251.6
scx_top,bench_row_gbps,221.2
scx_top,bench_rows_per_cycle,0.864
scx_top,bench_tokens_per_row,4.501
scx_top,cell_area_um2,7392.7
scx_top,core_area_um2,137437
scx_top,die_area_um2,139265
scx_top,excepted_endpoints,2046
scx_top,exceptions,14
scx_top,hold_slack_ns,0.00599
scx_top,max_delays_ns,6
scx_top,period_ns,1
scx_top,power_mw,341.232
scx_top,setup_slack_ns,0.019106
scx_top,synth_cells,32405
scx_top,timed_endpoints,62075
scx_top,wire_length_um,579137
