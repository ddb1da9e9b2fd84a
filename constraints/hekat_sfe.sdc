# clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan off
if {![info exists ::scan_free] || !$::scan_free} {
    # The functional mode holds scan enable and test mode low. The layout flow sets scan_free to 1 to leave them free, so that shift paths are repaired with the rest.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# test pins
set scan_delay 2.0

# reset pins
set reset_bound 8.0
if {[info exists ::scan_free] && $::scan_free} {
    # With test mode free the layout flow also sees the test-mode bypass, on which the reset pins drive every flip-flop across the die; that path takes the shift mode's bound.
    set reset_bound 40.0
}

source [file join [file dirname [info script]] hekat_sfe_io.sdc]
