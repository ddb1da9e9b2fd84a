name,figure,value
hekat_sfe,bench_nack_to_replay_cycles,6
hekat_sfe,bench_peak_end_ns,44180
hekat_sfe,bench_peak_replayed_percent,48
hekat_sfe,bench_peak_rx_line_mbps,16000
hekat_sfe,bench_peak_start_ns,20180
hekat_sfe,bench_peak_tx_line_mbps,15894
hekat_sfe,bench_rx_line_mbps,16000
hekat_sfe,bench_tx_line_mbps,15884
hekat_sfe,bench_window_end_ns,41780
hekat_sfe,bench_window_start_ns,17780
hekat_sfe,cell_area_um2,1.14922e+06
hekat_sfe,core_area_um2,9.02895e+06
hekat_sfe,die_area_um2,9.06075e+06
hekat_sfe,excepted_endpoints,25112
hekat_sfe,exceptions,8
hekat_sfe,hold_slack_ns,0.051164
hekat_sfe,max_delays_ns,48
hekat_sfe,period_ns,8
hekat_sfe,power_mw,193.031
hekat_sfe,setup_slack_ns,0.151239
hekat_sfe,synth_cells,26987
hekat_sfe,timed_endpoints,76380
hekat_sfe,wire_length_um,5.414e+06
sfe_port,bench_nack_to_replay_cycles,6
sfe_port,bench_peak_end_ns,44180
sfe_port,bench_peak_replayed_percent,48
sfe_port,bench_peak_rx_line_mbps,16000
sfe_port,bench_peak_start_ns,20180
sfe_port,bench_peak_tx_line_mbps,15894
sfe_port,bench_rx_line_mbps,16000
sfe_port,bench_tx_line_mbps,15884
sfe_port,bench_window_end_ns,41780
sfe_port,bench_window_start_ns,17780
sfe_port,cell_area_um2,607091
sfe_port,core_area_um2,1.6591e+06
sfe_port,die_area_um2,1.66794e+06
sfe_port,excepted_endpoints,0
sfe_port,exceptions,2
sfe_port,hold_slack_ns,0.098025
sfe_port,period_ns,8
sfe_port,power_mw,35.2089
sfe_port,setup_slack_ns,0.212474
sfe_port,synth_cells,23266
sfe_port,timed_endpoints,32100
sfe_port,wire_length_um,2.43343e+06
