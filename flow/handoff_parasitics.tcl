source flow/setup.tcl
read_db $::env(FLOW_VIEW_DB)
set views $::env(FLOW_VIEWS)
file mkdir $views

# netlists without and with the supply connections
write_verilog $views/$level.v
write_verilog -include_pwr_gnd $views/${level}_supply.v

set extracted $views/$level.extracted.spef
extract_routed_wires $extracted

# Each corner is the extracted file with its capacitance unit scaled, which is how sign-off
# makes its slow and fast wires; resistance stays as extracted.
foreach {name scale} {slow 1.12 typ 1.0 fast 0.88} {
  set input [open $extracted]
  set output [open $views/${level}_$name.spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [format %g [expr {$value * $scale}]] $unit"
      set scaled 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    error "$extracted has no capacitance unit"
  }
}
file delete $extracted
exit
