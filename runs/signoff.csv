name,figure,value
hekat_sfe,bench_nack_to_replay_cycles,6
hekat_sfe,bench_rx_line_mbps,16000
hekat_sfe,bench_tx_line_mbps,15882
hekat_sfe,bench_window_end_ns,41932
hekat_sfe,bench_window_start_ns,17932
hekat_sfe,cell_area_um2,1.24188e+06
hekat_sfe,core_area_um2,9.02895e+06
hekat_sfe,die_area_um2,9.06075e+06
hekat_sfe,excepted_endpoints,25120
hekat_sfe,exceptions,8
hekat_sfe,hold_slack_ns,0.086187
hekat_sfe,max_delays_ns,48
hekat_sfe,period_ns,8
hekat_sfe,power_mw,164.186
hekat_sfe,setup_slack_ns,-0.106268
hekat_sfe,synth_cells,26904
hekat_sfe,timed_endpoints,76384
hekat_sfe,wire_length_um,5.75642e+06
sfe_port,bench_nack_to_replay_cycles,6
sfe_port,bench_rx_line_mbps,16000
sfe_port,bench_tx_line_mbps,15882
sfe_port,bench_window_end_ns,41932
sfe_port,bench_window_start_ns,17932
sfe_port,cell_area_um2,649840
sfe_port,core_area_um2,1.6591e+06
sfe_port,die_area_um2,1.66794e+06
sfe_port,excepted_endpoints,0
sfe_port,exceptions,2
sfe_port,hold_slack_ns,0.111702
sfe_port,period_ns,8
sfe_port,power_mw,28.2369
sfe_port,setup_slack_ns,0.136047
sfe_port,synth_cells,23290
sfe_port,timed_endpoints,32006
sfe_port,wire_length_um,2.30755e+06
