# clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# shift
# The tester holds test mode high for the whole load and unload. Scan enable is left free, so
# that its paths to every SE and SCE pin are timed from the scan budget below: the top's 20 ns
# tester budget and its route to this pin, against the 50 ns shift cycle.
set_case_analysis 1 [get_ports test_mode]

# scan ports follow the top's tester budget
set scan_delay 21.5

# lane pins as in the 125 MHz grade
set lane_budget 3.8

source [file join [file dirname [info script]] sfe_port_io.sdc]
