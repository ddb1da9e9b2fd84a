set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the standard-cell Liberty that sign-off times with, the flow platform\'s copy
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set out $::env(BIST_DIR)
set corner $::env(BIST_CORNER)
set_thread_count $::env(BIST_THREADS)

# libraries of the corner
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $corner_names $corner] cell_corner sram_corner capacitance_scale
read_liberty $::cell_lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib

# both final netlists, linked flat
read_verilog $::env(BIST_PORT_NETLIST)
read_verilog $::env(BIST_TOP_NETLIST)
link_design hekat_sfe

# Sign-off times each corner with the extracted capacitance scaled (1.12 slow, 0.88 fast), so the
# delays are written from copies of both SPEF files with their capacitance unit scaled alike.
proc scaled_copy {spef scale} {
  set copy $::out/[file rootname [file tail $spef]]_$::corner.spef
  set input [open $spef]
  set output [open $copy w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  return $copy
}

set port_spef [scaled_copy $::env(BIST_PORT_SPEF) $capacitance_scale]
set top_spef [scaled_copy $::env(BIST_TOP_SPEF) $capacitance_scale]
read_spef $top_spef
foreach instance {u_port0 u_port1 u_port2 u_port3} {
  read_spef -path $instance $port_spef
}
file delete $port_spef $top_spef

# functional constraints, for the slews and loads at the ports
set ::clock_tree_built 1
read_sdc $::env(BIST_SDC)
set_propagated_clock [all_clocks]

set sdf $::env(BIST_SDF)
write_sdf -divider . -digits 4 $sdf.timer

# The SRAM's Liberty has no arc from the BIST clocks to the read data, so the cell model would
# keep its own 1 ns there. Each functional clock's access arc is copied to its BIST clock, which
# in this design is the same net.
set input [open $sdf.timer]
set output [open $sdf w]
set copied 0
while {[gets $input line] >= 0} {
  puts $output $line
  if {[regexp {^(\s*\(IOPATH )([AB])_CLK ([AB]_DOUT\[\d+\] .*)$} $line -> head side rest]} {
    puts $output "$head${side}_BIST_CLK $rest"
    incr copied
  }
}
close $input
close $output
file delete $sdf.timer
puts "written $sdf for the $corner corner, $copied access arcs copied to the BIST clocks"
