# the partition's parasitics with the net into the endpoint of its worst register-to-register
# path made 10,000 times as resistive; flat timing must fail there inside every instance
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the standard-cell Liberty that sign-off times with, the flow platform\'s copy
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set scale 10000.0

# worst register-to-register path of the partition alone, on its own clock
read_liberty $::cell_lib/sg13g2_stdcell_$::env(CHECK_CELL_CORNER).lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$::env(CHECK_SRAM_CORNER).lib
read_verilog $::env(CHECK_PORT_NETLIST)
link_design $::env(CHECK_PORT)
read_spef $::env(CHECK_PORT_SPEF)
create_clock -name clk -period 8.0 [get_ports clk]
set_propagated_clock [all_clocks]
set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -sort_by_slack]
if {[llength $ends] == 0} {
  puts "no register-to-register path in $::env(CHECK_PORT)"
  exit 1
}
set endpoint [get_property [lindex $ends 0] endpoint]
set net [string map {\\ {}} [get_full_name [get_nets -of_objects $endpoint]]]

# the same file with that net's resistors scaled
set input [open $::env(CHECK_PORT_SPEF)]
set output [open $::env(CHECK_BAD_SPEF) w]
set key ""
set section ""
set resistors 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)\M ?(\S*)} $line -> section name]} {
    if {$section eq "D_NET"} {
      set current [string map {\\ {}} $name]
    }
  } elseif {$section eq "NAME_MAP" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name] \
              && [string map {\\ {}} $name] eq $net} {
    set key $index
  } elseif {$section eq "RES" && ($current eq $key || $current eq $net) \
              && [regexp {^(\S+ \S+ \S+) ([0-9.eE+-]+)\s*$} $line -> nodes ohms]} {
    set line [format "%s %g" $nodes [expr {$ohms * $scale}]]
    incr resistors
  }
  puts $output $line
}
close $input
close $output
if {$resistors == 0} {
  puts "net $net has no resistor in $::env(CHECK_PORT_SPEF)"
  exit 1
}

set names [open $::env(CHECK_BAD_SPEF).endpoint w]
puts $names [get_full_name $endpoint]
close $names
puts "net $net to [get_full_name $endpoint]: $resistors resistors scaled by $scale"
exit
