# clocks
create_clock -name clk -period 8.0 [get_ports clk]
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

# reset pins
set reset_bound 8.0

source [file join [file dirname [info script]] hekat_sfe_io.sdc]

# Scan enable settles within a shift cycle. Its setup paths are timed by the shift mode at
# 50 ns in sign-off, where the functional mode holds it low, so the flow does not repair
# them at 8 ns: the setup repairs chased the partitions' scan-enable pins there and strung
# buffers through the band. Its hold paths stay in the flow.
if {[info exists ::scan_free] && $::scan_free} {
    set_false_path -setup -from [get_ports scan_en]
}
