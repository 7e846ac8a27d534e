name,figure,value
khojak_lane_pair,bench_rx_bytes_per_cycle,56
khojak_lane_pair,bench_tx_bytes_per_cycle,56
khojak_lane_pair,bench_tx_lane_skew_cycles,0
khojak_lane_pair,bench_tx_latency_cycles,8
khojak_lane_pair,cell_area_um2,457361
khojak_lane_pair,core_area_um2,1.36915e+06
khojak_lane_pair,die_area_um2,1.3848e+06
khojak_lane_pair,excepted_endpoints,14058
khojak_lane_pair,exceptions,16
khojak_lane_pair,hold_slack_ns,0.031953
khojak_lane_pair,max_delays_ns,13.999
khojak_lane_pair,period_ns,7
khojak_lane_pair,power_mw,104.22
khojak_lane_pair,setup_slack_ns,0.165591
khojak_lane_pair,synth_cells,19107
khojak_lane_pair,timed_endpoints,32730
khojak_lane_pair,wire_length_um,1.451e+06
khojak_phy,bench_rx_bytes_per_cycle,56
khojak_phy,bench_tx_bytes_per_cycle,56
khojak_phy,bench_tx_lane_skew_cycles,0
khojak_phy,bench_tx_latency_cycles,8
khojak_phy,cell_area_um2,688675
khojak_phy,core_area_um2,7.07888e+06
khojak_phy,die_area_um2,7.31945e+06
khojak_phy,excepted_endpoints,4889
khojak_phy,exceptions,14
khojak_phy,hold_slack_ns,0.042076
khojak_phy,max_delays_ns,7
khojak_phy,period_ns,7
khojak_phy,power_mw,527.308
khojak_phy,setup_slack_ns,0.141769
khojak_phy,synth_cells,18227
khojak_phy,timed_endpoints,34104
khojak_phy,wire_length_um,3.10572e+06
