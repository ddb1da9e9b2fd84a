# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift
# The tester holds test mode high for the whole load and unload. Scan enable is left free, so
# that its paths to every SE and SCE pin, the partitions' included, are timed from the
# tester's 20 ns against the 50 ns shift cycle.
set_case_analysis 1 [get_ports test_mode]

# tester budget
set scan_delay 20.0

# functional ports keep the budgets of the 125 MHz grade
set lane_budget 3.2
set axis_budget 4.0
set mm_budget 4.4

# reset pins
# In test mode the reset pins bypass the synchronizers and drive every flip-flop across the die; the tester changes them only between shift cycles, so most of the 50 ns period is allowed.
set reset_bound 40.0
set crossing_bound 8.0

source [file join [file dirname [info script]] hekat_sfe_io.sdc]

# scan enable into the register clock's domain
# The tester drives both clocks in shift and changes scan enable 20 ns after their edge, so its
# paths to the reg_clk flip-flops are bounded by the 50 ns cycle, not by the 8 ns crossing bound.
# Their hold side stays false with the crossing's.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
