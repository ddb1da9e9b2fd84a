# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan off
if {![info exists ::scan_free] || !$::scan_free} {
    # The functional mode holds scan enable and test mode low.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # The layout flow sets scan_free to 1 and leaves scan enable free, so that shift paths are repaired with the rest. Test mode stays low there: it only selects the reset bypass, whose paths the shift mode bounds.
    set_case_analysis 0 [get_ports test_mode]
}

# test pins
set scan_delay 2.0

# interface budgets, as shares of the core period
set lane_budget [expr {0.40 * $clk_period}]
set axis_budget [expr {0.50 * $clk_period}]
set mm_budget [expr {0.55 * $clk_period}]

# reset pins and crossings, one core period
set reset_bound $clk_period
set crossing_bound $clk_period

source [file join [file dirname [info script]] hekat_sfe_io.sdc]

# Scan enable is timed in the shift mode, from the tester's 20 ns to the end of the 50 ns shift
# cycle. The layout flow bounds its setup paths in the same way instead of at the core period,
# where the repairs chased the partitions' scan-enable pins and strung buffers through the band.
if {[info exists ::scan_free] && $::scan_free} {
    set_input_delay {*}$core -max 20.0 [get_ports scan_en]
    set_max_delay 50.0 -from [get_ports scan_en]
}
