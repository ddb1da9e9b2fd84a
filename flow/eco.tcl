source flow/setup.tcl
read_db $place_dir/5_repaired.odb
set block [ord::get_db_block]
set reports $place_dir/reports
set signal_layers [split [dict get [list $partition_master $port_signal_layers hekat_sfe $top_signal_layers] $level] -]

# Only the nets over a limit are repaired, with their drivers; every other net and cell keeps
# its wiring and place. A repair round over the whole top put buffers into the clock trunk
# and strung the reset net through fifty of them. The new wires can leave a net just over
# the limit again, so the round repeats, at most three times.
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $place_dir/6_eco.spef
  load_clocked_timing $place_dir/6_eco.spef
  report_slack eco_$round
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}

  # the nets of the pins over a limit
  set eco_nets {}
  foreach line [split $limits "\n"] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "no pin or port $name of the limit report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set eco_nets [sta::sta_to_db_net $net] 1
    }
  }
  puts "round $round: [dict size $eco_nets] nets over a limit"
  if {[dict size $eco_nets] == 0} {
    break
  }

  foreach net [$block getNets] {
    if {![dict exists $eco_nets $net]} {
      $net setDoNotTouch 1
    }
  }
  set old_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set old_cells $inst [[$inst getMaster] getName]
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental -allow_congestion
  repair_design -slew_margin 20 -cap_margin 20

  # new and resized cells are legalized among the others, which stay where they are
  dict for {inst master} $old_cells {
    if {[[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  dict for {inst master} $old_cells {
    $inst setPlacementStatus PLACED
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
}
check_antennas -report_file $reports/antenna.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt

write_db $place_dir/6_eco.odb
exit
