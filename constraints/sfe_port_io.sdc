# design rules
set_max_fanout 8 [current_design]
set_max_transition 0.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers
# Timing views are written with port_drivers set to 0, because the driving cell of the clock would be counted into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    source [file join [file dirname [info script]] sfe_port_drive.sdc]
}

# loads
set_load 0.020 [get_ports lane_tx_*]
set_load 0.020 [get_ports {txq_* rxq_* bc_* cfg_* bist_* scan_out*} -filter "direction == output"]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lane, south edge
set_input_delay {*}$outside -max $lane_budget [get_ports lane_rx_*]
set_input_delay {*}$outside -min 0.0 [get_ports lane_rx_*]
set_output_delay {*}$outside -max $lane_budget [get_ports lane_tx_*]
set_output_delay {*}$outside -min 0.0 [get_ports lane_tx_*]

# router slice, north edge
set slice_in [get_ports {txq_* rxq_* bc_*} -filter "direction == input"]
set slice_out [get_ports {txq_* rxq_* bc_*} -filter "direction == output"]
set_input_delay {*}$outside -max 2.0 $slice_in
set_input_delay {*}$outside -min 0.0 $slice_in
set_output_delay {*}$outside -max 2.0 $slice_out
set_output_delay {*}$outside -min 0.0 $slice_out

# reset, north edge, from the reset stage beside the partition
set_input_delay {*}$outside -max 1.2 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# configuration bus and BIST collar, north edge from the centre of the band
set centre_in [get_ports {cfg_* bist_*} -filter "direction == input"]
set centre_out [get_ports {cfg_* bist_*} -filter "direction == output"]
set_input_delay {*}$outside -max 3.0 $centre_in
set_input_delay {*}$outside -min 0.0 $centre_in
set_output_delay {*}$outside -max 3.0 $centre_out
set_output_delay {*}$outside -min 0.0 $centre_out

# scan, north edge
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
