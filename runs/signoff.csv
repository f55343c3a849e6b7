name,figure,value
benxi_epd,bench_lanes,3
benxi_epd,bench_subcarrier_interval_cycles,256
benxi_epd,bench_workload_from_ns,3045.9
benxi_epd,bench_workload_to_ns,24289.8
benxi_epd,cell_area_um2,19342.8
benxi_epd,core_area_um2,42244.5
benxi_epd,die_area_um2,44088.1
benxi_epd,excepted_endpoints,116
benxi_epd,exceptions,18
benxi_epd,hold_slack_ns,0.008636
benxi_epd,lane_cycles_per_subcarrier,768
benxi_epd,max_delays_ns,18.943
benxi_epd,period_ns,0.943
benxi_epd,power_mw,122.519
benxi_epd,setup_slack_ns,0.026236
benxi_epd,synth_cells,117322
benxi_epd,timed_endpoints,76834
benxi_epd,wire_length_um,847441
benxi_epd_llr_clip,bench_lanes,3
benxi_epd_llr_clip,bench_subcarrier_interval_cycles,256
benxi_epd_llr_clip,bench_workload_from_ns,3045.9
benxi_epd_llr_clip,bench_workload_to_ns,24289.8
benxi_epd_llr_clip,cell_area_um2,19342.8
benxi_epd_llr_clip,core_area_um2,42244.5
benxi_epd_llr_clip,die_area_um2,44088.1
benxi_epd_llr_clip,excepted_endpoints,116
benxi_epd_llr_clip,exceptions,18
benxi_epd_llr_clip,hold_slack_ns,0.008636
benxi_epd_llr_clip,lane_cycles_per_subcarrier,768
benxi_epd_llr_clip,max_delays_ns,18.943
benxi_epd_llr_clip,period_ns,0.943
benxi_epd_llr_clip,power_mw,122.525
benxi_epd_llr_clip,setup_slack_ns,0.026236
benxi_epd_llr_clip,synth_cells,117335
benxi_epd_llr_clip,timed_endpoints,76844
benxi_epd_llr_clip,wire_length_um,847730
