# 125 MHz grade
set clk_period 8.0

source [file join [file dirname [info script]] hekat_sfe_func.sdc]
