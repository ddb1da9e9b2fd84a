source flow/setup.tcl
read_db $place_dir/4_detail.odb
set reports $place_dir/reports
set signal_layers [split [dict get [list $partition_master $port_signal_layers hekat_sfe $top_signal_layers] $level] -]

# Detours in crowded places leave a few wires slower than their global routes promised. They
# are repaired on the extracted wires and routed again, the rest of the wiring kept, until
# the extracted layout meets the limits and its slack, at most three times. The new wires
# detour too, up to four times their length in the strip, so the repair keeps 40% of the
# slew limit in hand. The top's band is too full for the incremental route of such a round
# (GRT-0232), so the top is only timed here and goes on as detailed-routed.
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $place_dir/4_detail.spef
  load_clocked_timing $place_dir/4_detail.spef
  report_slack detailed_$round
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set violators [regexp -all {VIOLATED} $limits]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "round %d: %d pins over a limit, setup %.3f ns, hold %.3f ns" $round $violators $setup $hold]
  if {($violators == 0 && $setup >= 0 && $hold >= 0) || $level ne $partition_master} {
    break
  }

  global_route -start_incremental -allow_congestion
  repair_design -slew_margin 40 -cap_margin 20
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
}

check_antennas -report_file $reports/antenna.rpt
write_db $place_dir/5_repaired.odb
exit
