# the VDD currents of a routed partition with every piece between Metal4 and Metal5, the
# SRAMs' hookup among them, carrying 100 times its current; the check must fail on Via4
set source [open $::env(CHECK_VDD)]
set output [open $::env(CHECK_BAD_VDD) w]
puts $output [gets $source]
while {[gets $source line] >= 0} {
  set fields [split $line ,]
  if {[lsort [list [lindex $fields 0] [lindex $fields 3]]] eq {Metal4 Metal5}} {
    lset fields 6 [expr {100 * [lindex $fields 6]}]
  }
  puts $output [join $fields ,]
}
close $source
close $output
exit
