name,figure,value
rsm_reporter,bench_cycles,44919
rsm_reporter,bench_scan_mbps,3200
rsm_reporter,bench_scan_mbps_input_mix,3203
rsm_reporter,bench_scan_mbps_input_pattern,3206
rsm_reporter,bench_scan_mbps_input_under_report_limit,3195
rsm_reporter,bench_scan_mbps_over_report_limit,2557
rsm_reporter,bench_scan_mbps_report_bound,1030
rsm_reporter,bench_scan_mbps_under_report_limit,3200
rsm_reporter,cell_area_um2,2768.89
rsm_reporter,core_area_um2,10109.2
rsm_reporter,die_area_um2,10361.7
rsm_reporter,excepted_endpoints,0
rsm_reporter,exceptions,1
rsm_reporter,hold_slack_ns,0.012556
rsm_reporter,period_ns,1.25
rsm_reporter,power_mw,27.0709
rsm_reporter,setup_slack_ns,0.229812
rsm_reporter,synth_cells,18088
rsm_reporter,timed_endpoints,16835
rsm_reporter,wire_length_um,117436
rsm_tile,bench_cycles,44919
rsm_tile,bench_scan_mbps,3200
rsm_tile,bench_scan_mbps_input_mix,3203
rsm_tile,bench_scan_mbps_input_pattern,3206
rsm_tile,bench_scan_mbps_input_under_report_limit,3195
rsm_tile,bench_scan_mbps_over_report_limit,2557
rsm_tile,bench_scan_mbps_report_bound,1030
rsm_tile,bench_scan_mbps_under_report_limit,3200
rsm_tile,cell_area_um2,6125.6
rsm_tile,core_area_um2,25490.4
rsm_tile,die_area_um2,25891.5
rsm_tile,excepted_endpoints,0
rsm_tile,exceptions,1
rsm_tile,hold_slack_ns,0.008054
rsm_tile,period_ns,1.25
rsm_tile,power_mw,39.3032
rsm_tile,setup_slack_ns,0.170208
rsm_tile,synth_cells,39419
rsm_tile,timed_endpoints,36015
rsm_tile,wire_length_um,308235
rsm_top,bench_cycles,44919
rsm_top,bench_scan_mbps,3200
rsm_top,bench_scan_mbps_input_mix,3203
rsm_top,bench_scan_mbps_input_pattern,3206
rsm_top,bench_scan_mbps_input_under_report_limit,3195
rsm_top,bench_scan_mbps_over_report_limit,2557
rsm_top,bench_scan_mbps_report_bound,1030
rsm_top,bench_scan_mbps_under_report_limit,3200
rsm_top,cell_area_um2,1450.02
rsm_top,core_area_um2,174284
rsm_top,die_area_um2,174289
rsm_top,excepted_endpoints,2088
rsm_top,exceptions,10
rsm_top,hold_slack_ns,0.012568
rsm_top,max_delays_ns,1.25
rsm_top,period_ns,1.25
rsm_top,power_mw,188.015
rsm_top,setup_slack_ns,0.008024
rsm_top,synth_cells,6979
rsm_top,timed_endpoints,10284
rsm_top,wire_length_um,232732
rsm_top_eco1,bench_cycles,44919
rsm_top_eco1,bench_scan_mbps,3200
rsm_top_eco1,bench_scan_mbps_input_mix,3203
rsm_top_eco1,bench_scan_mbps_input_pattern,3206
rsm_top_eco1,bench_scan_mbps_input_under_report_limit,3195
rsm_top_eco1,bench_scan_mbps_over_report_limit,2557
rsm_top_eco1,bench_scan_mbps_report_bound,1030
rsm_top_eco1,bench_scan_mbps_under_report_limit,3200
rsm_top_eco1,cell_area_um2,1459.31
rsm_top_eco1,core_area_um2,174284
rsm_top_eco1,die_area_um2,174289
rsm_top_eco1,eco_cells_changed,0
rsm_top_eco1,excepted_endpoints,388
rsm_top_eco1,exceptions,10
rsm_top_eco1,hold_slack_ns,0.000952
rsm_top_eco1,max_delays_ns,1.25
rsm_top_eco1,period_ns,1.25
rsm_top_eco1,power_mw,188.014
rsm_top_eco1,setup_slack_ns,0.043224
rsm_top_eco1,synth_cells,6976
rsm_top_eco1,timed_endpoints,8568
rsm_top_eco1,wire_length_um,233046
rsm_top_revb,bench_cycles,44919
rsm_top_revb,bench_scan_mbps,3200
rsm_top_revb,bench_scan_mbps_input_mix,3203
rsm_top_revb,bench_scan_mbps_input_pattern,3206
rsm_top_revb,bench_scan_mbps_input_under_report_limit,3195
rsm_top_revb,bench_scan_mbps_over_report_limit,2557
rsm_top_revb,bench_scan_mbps_report_bound,1030
rsm_top_revb,bench_scan_mbps_under_report_limit,3200
rsm_top_revb,cell_area_um2,1450.02
rsm_top_revb,core_area_um2,174284
rsm_top_revb,die_area_um2,174289
rsm_top_revb,eco_cells_pct,0
rsm_top_revb,excepted_endpoints,2088
rsm_top_revb,exceptions,10
rsm_top_revb,hold_slack_ns,0.012568
rsm_top_revb,max_delays_ns,1.25
rsm_top_revb,period_ns,1.25
rsm_top_revb,power_mw,188.021
rsm_top_revb,setup_slack_ns,0.008026
rsm_top_revb,synth_cells,6979
rsm_top_revb,timed_endpoints,10284
rsm_top_revb,wire_length_um,232723
rsm_top_revb_eco1,bench_cycles,44919
rsm_top_revb_eco1,bench_scan_mbps,3200
rsm_top_revb_eco1,bench_scan_mbps_input_mix,3203
rsm_top_revb_eco1,bench_scan_mbps_input_pattern,3206
rsm_top_revb_eco1,bench_scan_mbps_input_under_report_limit,3195
rsm_top_revb_eco1,bench_scan_mbps_over_report_limit,2557
rsm_top_revb_eco1,bench_scan_mbps_report_bound,1030
rsm_top_revb_eco1,bench_scan_mbps_under_report_limit,3200
rsm_top_revb_eco1,cell_area_um2,1459.31
rsm_top_revb_eco1,core_area_um2,174284
rsm_top_revb_eco1,die_area_um2,174289
rsm_top_revb_eco1,eco_cells_changed,0
rsm_top_revb_eco1,excepted_endpoints,388
rsm_top_revb_eco1,exceptions,10
rsm_top_revb_eco1,hold_slack_ns,0.000847
rsm_top_revb_eco1,max_delays_ns,1.25
rsm_top_revb_eco1,period_ns,1.25
rsm_top_revb_eco1,power_mw,188.02
rsm_top_revb_eco1,setup_slack_ns,0.020977
rsm_top_revb_eco1,synth_cells,6976
rsm_top_revb_eco1,timed_endpoints,8568
rsm_top_revb_eco1,wire_length_um,233063
