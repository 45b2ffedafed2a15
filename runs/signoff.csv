name,figure,value
mce_port,bench_bank_beat_rate_pct,200
mce_port,bench_rx_beat_rate_pct,100
mce_port,bench_stride_beat_rate_pct,100
mce_port,cell_area_um2,5324.19
mce_port,core_area_um2,7842.41
mce_port,die_area_um2,8035.1
mce_port,excepted_endpoints,970
mce_port,exceptions,15
mce_port,hold_slack_ns,0.007775
mce_port,max_delays_ns,2.1
mce_port,period_ns,1
mce_port,power_mw,8.48141
mce_port,setup_slack_ns,-0.005176
mce_port,synth_cells,22384
mce_port,timed_endpoints,45988
mce_port,wire_length_um,185488
mce_top,bench_bank_beat_rate_pct,200
mce_top,bench_rx_beat_rate_pct,100
mce_top,bench_stride_beat_rate_pct,100
mce_top,cell_area_um2,14332.2
mce_top,core_area_um2,101858
mce_top,die_area_um2,104690
mce_top,excepted_endpoints,236
mce_top,exceptions,16
mce_top,hold_slack_ns,-0.005412
mce_top,max_delays_ns,1.3
mce_top,period_ns,1
mce_top,power_mw,96.6389
mce_top,setup_slack_ns,-0.18991
mce_top,synth_cells,85750
mce_top,timed_endpoints,98766
mce_top,wire_length_um,1.19637e+06
