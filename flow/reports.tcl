source flow/setup.tcl
read_db $place_dir/8_placed.odb
load_timing
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $place_dir/reports
file mkdir $reports

# slow-corner setup with ideal clocks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/timing.rpt
report_tns -digits 3 >> $reports/timing.rpt
report_wns -digits 3 >> $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# SRAM read paths, and the partition's grant loop, apart from the rest
set srams [lmap inst [instances_of $sram_master] {$inst getName}]
set output [open $reports/paths.rpt w]
foreach name $srams {
  set path [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1]
  puts $output [format "sram read %s slack %s" $name \
    [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]]
}
if {$level eq $partition_master} {
  set grant_registers [get_cells -quiet -filter "is_sequential" *sched*]
  if {[llength $grant_registers] == 0} {
    error "no register of the scheduler matches *sched*"
  }
  set path [find_timing_paths -from $grant_registers -to $grant_registers -path_delay max -group_path_count 1]
  puts $output [format "grant loop slack %s over %d registers" \
    [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}] [llength $grant_registers]]
}
close $output

# area and utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [ord::dbu_to_microns [[$row getBBox] dx]] * [ord::dbu_to_microns [[$row getBBox] dy]]}]
}
set output [open $reports/summary.rpt w]
puts $output [format "outline %.2f x %.2f um, %.4f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
puts $output [format "standard cells %d, %.0f um2; blocks %.0f um2" \
  [llength [lsearch -all -not -inline [lmap inst [$block getInsts] {[[$inst getMaster] isBlock]}] 1]] $cell_area $macro_area]
puts $output [format "utilization over the outline %.1f%%, standard cells over their rows %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / ($die_width * $die_height)}] [expr {100 * $cell_area / $row_area}]]
puts $output [format "worst setup slack %.3f ns, total negative slack %.3f ns" \
  [worst_slack -max] [total_negative_slack -max]]
close $output
report_design_area
puts [read [open $reports/summary.rpt]]
puts [read [open $reports/paths.rpt]]
exit
