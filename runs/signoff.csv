name,figure,value
benxi_epd,bench_lanes,3
benxi_epd,bench_subcarrier_interval_cycles,256
benxi_epd,bench_workload_from_ns,3045.9
benxi_epd,bench_workload_to_ns,24289.8
benxi_epd,cell_area_um2,18298.2
benxi_epd,core_area_um2,42244.5
benxi_epd,die_area_um2,44088.1
benxi_epd,excepted_endpoints,116
benxi_epd,exceptions,18
benxi_epd,hold_slack_ns,0.00833
benxi_epd,lane_cycles_per_subcarrier,768
benxi_epd,max_delays_ns,18.943
benxi_epd,period_ns,0.943
benxi_epd,power_mw,109.095
benxi_epd,setup_slack_ns,0.04022
benxi_epd,standard_cell_power_mw,36.0578
benxi_epd,synth_cells,103356
benxi_epd,timed_endpoints,77884
benxi_epd,wire_length_um,855939
