# The partition's functional constraints with a clock-path slew limit that no clock tree of
# this process meets; the clock-slew check must fail on them.
source [file join [file dirname [info script]] ../../constraints/sfe_port.sdc]
set_max_transition 0.02 -clock_path [get_clocks clk]
