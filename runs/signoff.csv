name,figure,value
benxi_epd,bench_lanes,3
benxi_epd,bench_subcarrier_interval_cycles,253.55
benxi_epd,bench_workload_from_ns,4004
benxi_epd,bench_workload_to_ns,25044.2
benxi_epd,cell_area_um2,18171.4
benxi_epd,core_area_um2,42244.5
benxi_epd,die_area_um2,44088.1
benxi_epd,excepted_endpoints,116
benxi_epd,exceptions,18
benxi_epd,hold_slack_ns,0.011837
benxi_epd,lane_cycles_per_subcarrier,768
benxi_epd,max_delays_ns,18.943
benxi_epd,period_ns,0.943
benxi_epd,power_mw,108.683
benxi_epd,setup_slack_ns,0.031801
benxi_epd,standard_cell_power_mw,35.6575
benxi_epd,synth_cells,103833
benxi_epd,timed_endpoints,76868
benxi_epd,wire_length_um,833440
