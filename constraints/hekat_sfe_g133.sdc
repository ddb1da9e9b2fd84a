# 133 MHz grade
set clk_period 7.5

source [file join [file dirname [info script]] hekat_sfe_func.sdc]
