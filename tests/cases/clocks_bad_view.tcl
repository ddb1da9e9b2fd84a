# the partition's slow timing view with its clock tree made 1 ns slower, as a view from a
# partition whose tree grew would be; the clock check must fail on the top's boundary skew
set source [open $::env(CHECK_VIEWS)/sfe_port_slow.lib]
set lines [split [read $source] \n]
close $source
set output [open $::env(CHECK_BAD_VIEWS)/sfe_port_slow.lib w]
set tree 0
foreach line $lines {
  if {[regexp {timing_type\s*:\s*(max|min)_clock_tree_path} $line]} {
    set tree 1
  } elseif {[regexp {timing_type} $line]} {
    set tree 0
  }
  if {$tree && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
    set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + 1.0}]}] ,]$tail
  }
  puts $output $line
}
close $output
exit
