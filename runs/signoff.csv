name,figure,value
hekat_sfe,bench_nack_to_replay_cycles,6
hekat_sfe,bench_peak_end_ns,44180
hekat_sfe,bench_peak_replayed_percent,48
hekat_sfe,bench_peak_rx_line_mbps,16000
hekat_sfe,bench_peak_start_ns,20180
hekat_sfe,bench_peak_tx_line_mbps,15889
hekat_sfe,bench_rx_line_mbps,16000
hekat_sfe,bench_tx_line_mbps,15877
hekat_sfe,bench_window_end_ns,41780
hekat_sfe,bench_window_start_ns,17780
hekat_sfe,cell_area_um2,1.13306e+06
hekat_sfe,core_area_um2,9.02895e+06
hekat_sfe,die_area_um2,9.06075e+06
hekat_sfe,excepted_endpoints,25318
hekat_sfe,exceptions,9
hekat_sfe,hold_slack_ns,0.054478
hekat_sfe,max_delays_ns,98
hekat_sfe,period_ns,8
hekat_sfe,power_mw,194.931
hekat_sfe,setup_slack_ns,0.505442
hekat_sfe,synth_cells,27134
hekat_sfe,timed_endpoints,88716
hekat_sfe,wire_length_um,5.18687e+06
hekat_sfe_g133,bench_nack_to_replay_cycles,6
hekat_sfe_g133,bench_peak_end_ns,41479
hekat_sfe_g133,bench_peak_replayed_percent,47
hekat_sfe_g133,bench_peak_rx_line_mbps,17066
hekat_sfe_g133,bench_peak_start_ns,18979
hekat_sfe_g133,bench_peak_tx_line_mbps,16944
hekat_sfe_g133,bench_rx_line_mbps,17066
hekat_sfe_g133,bench_tx_line_mbps,16942
hekat_sfe_g133,bench_window_end_ns,39229
hekat_sfe_g133,bench_window_start_ns,16729
hekat_sfe_g133,cell_area_um2,1.13306e+06
hekat_sfe_g133,core_area_um2,9.02895e+06
hekat_sfe_g133,die_area_um2,9.06075e+06
hekat_sfe_g133,excepted_endpoints,25318
hekat_sfe_g133,exceptions,9
hekat_sfe_g133,hold_slack_ns,0.054478
hekat_sfe_g133,max_delays_ns,105.5
hekat_sfe_g133,period_ns,7.5
hekat_sfe_g133,power_mw,209.335
hekat_sfe_g133,setup_slack_ns,0.209843
hekat_sfe_g133,synth_cells,27134
hekat_sfe_g133,timed_endpoints,88716
hekat_sfe_g133,wire_length_um,5.18687e+06
sfe_port,bench_nack_to_replay_cycles,6
sfe_port,bench_peak_end_ns,44180
sfe_port,bench_peak_replayed_percent,48
sfe_port,bench_peak_rx_line_mbps,16000
sfe_port,bench_peak_start_ns,20180
sfe_port,bench_peak_tx_line_mbps,15889
sfe_port,bench_rx_line_mbps,16000
sfe_port,bench_tx_line_mbps,15877
sfe_port,bench_window_end_ns,41780
sfe_port,bench_window_start_ns,17780
sfe_port,cell_area_um2,612128
sfe_port,core_area_um2,1.6591e+06
sfe_port,die_area_um2,1.66794e+06
sfe_port,excepted_endpoints,0
sfe_port,exceptions,2
sfe_port,hold_slack_ns,0.097553
sfe_port,period_ns,8
sfe_port,power_mw,36.0737
sfe_port,setup_slack_ns,0.700985
sfe_port,synth_cells,23477
sfe_port,timed_endpoints,37619
sfe_port,wire_length_um,2.49833e+06
sfe_port_g133,bench_nack_to_replay_cycles,6
sfe_port_g133,bench_peak_end_ns,41479
sfe_port_g133,bench_peak_replayed_percent,47
sfe_port_g133,bench_peak_rx_line_mbps,17066
sfe_port_g133,bench_peak_start_ns,18979
sfe_port_g133,bench_peak_tx_line_mbps,16944
sfe_port_g133,bench_rx_line_mbps,17066
sfe_port_g133,bench_tx_line_mbps,16942
sfe_port_g133,bench_window_end_ns,39229
sfe_port_g133,bench_window_start_ns,16729
sfe_port_g133,cell_area_um2,612128
sfe_port_g133,core_area_um2,1.6591e+06
sfe_port_g133,die_area_um2,1.66794e+06
sfe_port_g133,excepted_endpoints,0
sfe_port_g133,exceptions,2
sfe_port_g133,hold_slack_ns,0.097553
sfe_port_g133,period_ns,7.5
sfe_port_g133,power_mw,38.9034
sfe_port_g133,setup_slack_ns,0.200985
sfe_port_g133,synth_cells,23477
sfe_port_g133,timed_endpoints,37619
sfe_port_g133,wire_length_um,2.49833e+06
