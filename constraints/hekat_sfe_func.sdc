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

# Scan enable settles within a shift cycle. Its setup paths are timed by the shift mode at
# 50 ns in sign-off, where the functional mode holds it low, so the flow does not repair
# them at the core period: the setup repairs chased the partitions' scan-enable pins there and strung
# buffers through the band. Its hold paths stay in the flow.
if {[info exists ::scan_free] && $::scan_free} {
    set_false_path -setup -from [get_ports scan_en]
}
