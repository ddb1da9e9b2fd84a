source flow/setup.tcl
read_db $place_dir/4_detail.odb
set reports $place_dir/reports
set signal_layers [split [dict get [list $partition_master $port_signal_layers hekat_sfe $top_signal_layers] $level] -]

# Detours in crowded places leave a few wires slower than their global routes promised. They
# are repaired on the extracted wires and routed again, the rest of the wiring kept, until
# the extracted layout meets the limits and its slack, with no router marker and no antenna
# violation, at most three times. The rounds time each corner on sign-off's parasitics, so
# the repair keeps only 15% of the slew limit in hand: with 40%, a round buffered 1,412 nets,
# their new routes crowded the strip beside the SRAM column, and setup went from -0.06 to
# -0.98 ns in two rounds. A layout with shorts is not extracted, so a round after markers
# only routes again.
proc router_markers {} {
  set file [open $::reports/route_drc.rpt]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

# At the top, such a round put buffers into the clock trunk and strung the reset net through
# fifty of them, and setup went from -0.41 to -1.58 ns: the top's rounds only route again
# for router markers and antenna violations, and what timing is left goes to the ECO.
set timing_rounds [expr {$level eq $partition_master}]

# The partition keeps 0.1 ns of setup slack at sign-off, whose worst paths of route-5 read up to
# 0.03 ns below the flow's, so its rounds end at 0.13 ns.
set setup_target [expr {$timing_rounds ? 0.13 : 0.0}]
for {set round 1} {$round <= 3} {incr round} {
  set markers [router_markers]
  set antennas [check_antennas]
  set violators 0
  set setup 0.0
  set hold 0.0
  if {$markers == 0} {
    extract_routed_wires $place_dir/4_detail.spef
    load_clocked_timing $place_dir/4_detail.spef
    report_slack detailed_$round
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set violators [regexp -all {VIOLATED} $limits]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
  }
  puts [format "round %d: %d router markers, %d antenna nets, %d pins over a limit, setup %.3f ns, hold %.3f ns" \
    $round $markers $antennas $violators $setup $hold]
  if {$markers == 0 && $antennas == 0 && (($violators == 0 && $setup >= $setup_target && $hold >= 0) || !$timing_rounds)} {
    break
  }

  global_route -start_incremental -allow_congestion
  if {$markers == 0 && $timing_rounds} {
    repair_design -slew_margin 15 -cap_margin 10
    repair_timing -setup -setup_margin [expr {$setup_target + 0.05}]
    repair_timing -hold -hold_margin 0.05
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  if {$antennas > 0} {
    unset_dont_use sg13g2_antennanp
    repair_antennas sg13g2_antennanp -ratio_margin 10
    set_dont_use $flow_dont_use
  }
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
}

check_antennas -report_file $reports/antenna.rpt
write_db $place_dir/5_repaired.odb
exit
