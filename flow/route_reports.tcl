source flow/setup.tcl
set final_dir $level_dir/final
read_db $final_dir/$level.odb
set block [ord::get_db_block]
set reports $place_dir/reports
file mkdir $reports

# parasitics of the routed metal, and a copy for each of sign-off's corners, written for the
# views and the checks and read back by the timer
extract_routed_wires $final_dir/$level.spef
foreach name {slow typ fast} {
  write_corner_parasitics $final_dir/$level.spef $name $final_dir
}
load_clocked_timing $final_dir/$level.spef
report_slack final

set output [open $reports/final_timing.rpt w]
close $output
foreach name $corners {
  foreach delay {max min} {
    report_checks -corner $name -path_delay $delay -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 >> $reports/final_timing.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_clock_skew -digits 3 > $reports/final_clock.rpt
report_clock_latency -digits 3 >> $reports/final_clock.rpt
report_wire_length -summary > $reports/final_wires.rpt

# cells and area, the fill left out
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set die [$block getDieArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [ord::dbu_to_microns [[$row getBBox] dx]] * [ord::dbu_to_microns [[$row getBBox] dy]]}]
}

# router markers and antenna violations left by the detailed route
set markers 0
if {[file exists $place_dir/reports/route_drc.rpt]} {
  set source [open $place_dir/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}
set antennas [check_antennas -report_file $reports/final_antenna.rpt]

set output [open $reports/summary.rpt w]
puts $output [format "standard cells %d, %.0f um2; blocks %.0f um2" $cells $cell_area $macro_area]
puts $output [format "utilization over the outline %.1f%%, standard cells over their rows %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / $die_area}] [expr {100 * $cell_area / $row_area}]]
foreach name $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
  puts $output [format "%s setup %.3f ns, tns %.3f ns; hold %.3f ns, tns %.3f ns" $name \
    [worst_slack -max {*}$option] [total_negative_slack -max {*}$option] \
    [worst_slack -min {*}$option] [total_negative_slack -min {*}$option]]
}
puts $output "router markers $markers, antenna violations $antennas"
close $output
puts [read [open $reports/summary.rpt]]
exit
