name,figure,value
swr_engine,bench_channels,24
swr_engine,bench_rx_payload_pct,100
swr_engine,bench_sweep_max_cycles,24
swr_engine,bench_table_events_pct,100
swr_engine,bench_table_load_pct,7
swr_engine,bench_tx_link_pct,75
swr_engine,bench_tx_payload_pct,100
swr_engine,cell_area_um2,724133
swr_engine,core_area_um2,5.72446e+06
swr_engine,die_area_um2,5.82825e+06
swr_engine,excepted_endpoints,15966
swr_engine,exceptions,11
swr_engine,hold_slack_ns,0.123305
swr_engine,max_delays_ns,52.195
swr_engine,period_ns,12.195
swr_engine,power_mw,110.391
swr_engine,setup_slack_ns,0.131611
swr_engine,sweep_ratio,1
swr_engine,synth_cells,64493
swr_engine,timed_endpoints,50762
swr_engine,wire_length_um,5.69167e+06
swr_engine-eco,bench_channels,24
swr_engine-eco,bench_rx_payload_pct,100
swr_engine-eco,bench_sweep_max_cycles,24
swr_engine-eco,bench_table_events_pct,100
swr_engine-eco,bench_table_load_pct,7
swr_engine-eco,bench_tx_link_pct,75
swr_engine-eco,bench_tx_payload_pct,100
swr_engine-eco,cell_area_um2,715543
swr_engine-eco,core_area_um2,5.72446e+06
swr_engine-eco,die_area_um2,5.82825e+06
swr_engine-eco,eco_cells_added_moved,250
swr_engine-eco,excepted_endpoints,15818
swr_engine-eco,exceptions,11
swr_engine-eco,hold_slack_ns,0.109377
swr_engine-eco,max_delays_ns,52.195
swr_engine-eco,period_ns,12.195
swr_engine-eco,power_mw,109.25
swr_engine-eco,setup_slack_ns,-0.578223
swr_engine-eco,sweep_ratio,1
swr_engine-eco,synth_cells,64123
swr_engine-eco,timed_endpoints,50150
swr_engine-eco,wire_length_um,5.45527e+06
