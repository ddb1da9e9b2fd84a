# 133 MHz grade
set clk_period 7.5

source [file join [file dirname [info script]] sfe_port_func.sdc]
