# design rules
set_max_fanout 8 [current_design]
set_max_transition 0.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers
if {![info exists ::port_drivers] || $::port_drivers} {
    source [file join [file dirname [info script]] hekat_sfe_drive.sdc]
}

# loads
set_load 0.010 [get_ports lane*_tx_*]
set_load 0.010 [get_ports {s_axis_* m_axis_*} -filter "direction == output"]
set_load 0.020 [get_ports mm_bus_out*]
set_load 0.010 [get_ports {reg_ack reg_rdata* scan_out*}]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set regs [at_mean_arrival reg_clk]

# A flat timing of both levels counts from the register that the top timed alone counts
# from, which is the clock that the chip balances to; the partitions' registers would move
# the mean by up to 0.1 ns.
if {[info exists ::port_reference]} {
    set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
    set regs [list -clock reg_clk -reference_pin [get_pins [dict get $::port_reference reg_clk]]]
}

# lanes, south edge
set_input_delay {*}$core -max $lane_budget [get_ports lane*_rx_*]
set_input_delay {*}$core -min 0.0 [get_ports lane*_rx_*]
set_output_delay {*}$core -max $lane_budget [get_ports lane*_tx_*]
set_output_delay {*}$core -min 0.0 [get_ports lane*_tx_*]

# AXI4-Stream, north edge
set axis_in [get_ports {s_axis_* m_axis_*} -filter "direction == input"]
set axis_out [get_ports {s_axis_* m_axis_*} -filter "direction == output"]
set_input_delay {*}$core -max $axis_budget $axis_in
set_input_delay {*}$core -min 0.0 $axis_in
set_output_delay {*}$core -max $axis_budget $axis_out
set_output_delay {*}$core -min 0.0 $axis_out

# mass-memory bus, in on the west edge and out on the east
set_input_delay {*}$core -max $mm_budget [get_ports mm_bus_in*]
set_input_delay {*}$core -min 0.0 [get_ports mm_bus_in*]
set_output_delay {*}$core -max $mm_budget [get_ports mm_bus_out*]
set_output_delay {*}$core -min 0.0 [get_ports mm_bus_out*]

# register port, north edge
set_input_delay {*}$regs -max 20.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$regs -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$regs -max 20.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$regs -min 0.0 [get_ports {reg_ack reg_rdata*}]

# test pins, north edge
# Chain 19 is the register clock's and the other chains run on the core clock. Scan enable and test mode are timed on the core clock, and the shift mode bounds scan enable's paths into the register clock's domain by its cycle.
set core_scan_in {scan_en test_mode}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_delay [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$regs -max $scan_delay [get_ports {scan_in[19]}]
set_input_delay {*}$regs -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$regs -max $scan_delay [get_ports {scan_out[19]}]
set_output_delay {*}$regs -min 0.0 [get_ports {scan_out[19]}]

# resets
# rst_n and reg_rst_n assert asynchronously and are released through the synchronizer of their own domain, so no clock launches them. The bound is set by the mode: one core period in functional mode, where the pins reach only the synchronizers.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No hold check, since nothing clocks the reset pins.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# core and register clocks
# The register port passes its request into the core clock through a two-stage synchronizer while address and write data stay still. One core period bounds these paths, less than the two core edges that the synchronized request takes.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge, read data and the core-in-reset flag return the same way under the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check between the unrelated clocks; the bound above keeps the setup side.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check on the way back either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
