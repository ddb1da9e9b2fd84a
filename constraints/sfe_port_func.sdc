# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan off
if {![info exists ::scan_free] || !$::scan_free} {
    # The functional mode holds scan enable and test mode low.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # The layout flow sets scan_free to 1 and leaves scan enable free, so that shift paths are repaired with the rest. Test mode stays low there: it only selects the reset bypass, whose paths the shift mode bounds.
    set_case_analysis 0 [get_ports test_mode]
}

# scan ports follow the top's test pins
set scan_delay 3.5

# lane pins, the top's lane budget and its strip buffer
set lane_budget [expr {0.40 * $clk_period + 0.6}]

source [file join [file dirname [info script]] sfe_port_io.sdc]

# Scan enable is timed in the shift mode, from the top's tester budget at this pin (21.5 ns) to
# the end of the 50 ns shift cycle. The layout flow bounds its setup paths in the same way
# instead of at the core period, where the repairs sized and buffered the tree to its 5,000
# scan pins.
if {[info exists ::scan_free] && $::scan_free} {
    set_input_delay {*}$outside -max 21.5 [get_ports scan_en]
    set_max_delay 50.0 -from [get_ports scan_en]
}
