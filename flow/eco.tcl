source flow/setup.tcl
read_db $place_dir/5_repaired.odb
set block [ord::get_db_block]
set reports $place_dir/reports
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set signal_layers [split [dict get [list $partition_master $port_signal_layers hekat_sfe $top_signal_layers] $level] -]

# The rounds time each corner on the wires as sign-off extracts them. Rerouted nets detour in
# the partition's strip, so the repair there still aims 12% under the constraints' 0.5 ns slew
# limit; the top's rerouted nets stay short, and 6% was enough (run record release-3).
set eco_slew_limit [dict get {sfe_port 0.44 hekat_sfe 0.47} $level]
set eco_setup_margin [dict get {sfe_port 0.0 hekat_sfe 0.1} $level]
set eco_hold_margin [dict get {sfe_port 0.0 hekat_sfe 0.05} $level]

# Only the nets over a limit, or on paths within the margins, are repaired, with their
# drivers; every other net and cell keeps its wiring and place. A repair round over the whole
# top put buffers into the clock trunk and strung the reset net through fifty of them. The
# new wires can leave a net just over the limit again, so the round repeats, at most three
# times. The partition's own repair rounds meet sign-off's slack, so there the ECO repairs
# only the nets over a limit: three pins came out up to 0.026 ns over at sign-off's slow corner.
set eco_rounds 3
set previous_limit_nets {}
proc upsize_driver {net} {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_(buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family kind size]} {
    return
  }
  foreach larger {2 4 8 16} {
    set master [[ord::get_db] findMaster ${family}_$larger]
    if {$larger > $size && $master ne "NULL"} {
      puts "upsized [$inst getName] from ${family}_$size to ${family}_$larger on [$net getName]"
      $inst swapMaster $master
      return
    }
  }
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_routed_wires $place_dir/6_eco.spef
  load_clocked_timing $place_dir/6_eco.spef
  report_slack eco_$round

  # Test mode is held low by case analysis, which takes its net out of the limit reports;
  # sign-off checks that net's slew all the same.
  set_max_transition $eco_slew_limit [current_design]
  set held_ports [get_ports -quiet test_mode]
  if {[llength $held_ports]} {
    unset_case_analysis $held_ports
  }
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  if {[llength $held_ports]} {
    set_case_analysis 0 $held_ports
  }

  # the nets of the pins over a limit, the clock trees left to their own stage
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
    if {$net ne "" && [get_property $pin clocks] eq ""} {
      dict set eco_nets [sta::sta_to_db_net $net] 1
    }
  }
  set limit_nets $eco_nets

  # the nets driven along paths within the margins, hold at every corner: a partition output
  # into a gated register of the top came out at +0.040 ns at the slow corner alone
  set paths [concat \
    [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_setup_margin] \
    [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_hold_margin]]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_property $pin clocks] eq ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set eco_nets [sta::sta_to_db_net $net] 1
        }
      }
    }
  }
  puts "round $round: [dict size $limit_nets] nets over a limit, [llength $paths] paths within the margins, [dict size $eco_nets] nets to repair"
  if {[dict size $eco_nets] == 0} {
    break
  }

  # A held net over a limit, a trunk that no earlier repair may touch, is released with its
  # driver for this round: on the top's beat-field trunk one such pin came out at 0.525 ns at
  # sign-off, and the repair left it as it was.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [dict exists $limit_nets $net]} {
      $net setDoNotTouch 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getInst] setDoNotTouch 0
        }
      }
      puts "released for repair: [$net getName]"
    } elseif {[$net isDoNotTouch]} {
      dict set held_nets $net 1
    } elseif {![dict exists $eco_nets $net]} {
      $net setDoNotTouch 1
    }
  }
  set old_cells {}
  set firm_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set old_cells $inst [[$inst getMaster] getName]
      $inst setPlacementStatus LOCKED
    } elseif {[$inst getPlacementStatus] eq "FIRM"} {
      dict set firm_cells $inst [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental -allow_congestion
  if {[llength $held_ports]} {
    unset_case_analysis $held_ports
  }
  repair_design -cap_margin 20
  if {[llength $held_ports]} {
    set_case_analysis 0 $held_ports
  }

  # A net that the last round's repair_design left over a limit, a short one whose route
  # detours where its estimate does not, gets its driver a size larger.
  foreach net [dict keys $limit_nets] {
    if {[dict exists $previous_limit_nets $net]} {
      upsize_driver $net
    }
  }
  set previous_limit_nets $limit_nets
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  # New and resized cells are legalized among the others, which stay where they are. A trunk
  # repeater stands FIRM, and one that the round made larger overlapped its neighbour on the
  # crossing bus, so it is legalized too and stays FIRM where it lands.
  dict for {inst master} $old_cells {
    if {[[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
    }
  }
  set grown_firm_cells [dict filter $firm_cells script {inst master} {expr {[[$inst getMaster] getName] ne $master}}]
  dict for {inst master} $grown_firm_cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  dict for {inst master} $old_cells {
    $inst setPlacementStatus PLACED
  }
  dict for {inst master} $grown_firm_cells {
    $inst setPlacementStatus FIRM
  }
  foreach net [$block getNets] {
    if {![dict exists $held_nets $net]} {
      $net setDoNotTouch 0
    }
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
}
check_antennas -report_file $reports/antenna.rpt

# The router's own antenna check passed a top net that sign-off's check, OpenROAD's, found at
# a ratio of 270 against 200 on Metal4 at a partition input (run record release-3). OpenROAD
# checks a DEF of the stage in a session of its own; the result is a list of net and pin
# pairs, one for each pin over a limit.
proc antenna_violators {name} {
  global place_dir
  set ::env(FLOW_ANTENNA_LEFS) [library_lefs]
  set ::env(FLOW_ANTENNA_DEF) $place_dir/$name.antenna.def
  set ::env(FLOW_ANTENNA_REPORT) $place_dir/reports/$name.antenna_openroad.rpt
  set openroad [expr {[info exists ::env(FLOW_OPENROAD)] ? $::env(FLOW_OPENROAD) : "openroad"}]
  set log $place_dir/logs/antenna_$name.log
  file mkdir [file dirname $log] $place_dir/reports
  file delete $::env(FLOW_ANTENNA_REPORT)
  write_def $::env(FLOW_ANTENNA_DEF)
  if {[catch {exec $openroad -no_init -exit flow/antenna_check.tcl > $log 2>@1}] ||
      ![file exists $::env(FLOW_ANTENNA_REPORT)]} {
    error "antenna check of $::env(FLOW_ANTENNA_DEF) failed, see $log"
  }
  file delete $::env(FLOW_ANTENNA_DEF)
  set source [open $::env(FLOW_ANTENNA_REPORT)]
  set violators {}
  set net ""
  set pin ""
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && [list $net $pin] ni $violators} {
      lappend violators [list $net $pin]
    }
  }
  close $source
  return $violators
}

# A diode beside each pin that OpenROAD's antenna check finds over a limit, as sign-off checks
# them, and the layout routed again, at most twice.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set antenna_index 0
proc find_named {kind name} {
  set found [[ord::get_db_block] find$kind $name]
  if {$found eq "NULL"} {
    set found [[ord::get_db_block] find$kind [string map {\\ {}} $name]]
  }
  if {$found eq "NULL"} {
    error "antenna check names no [string tolower $kind] $name of the layout"
  }
  return $found
}
for {set round 1} {$round <= 2} {incr round} {
  set violators [antenna_violators 6_eco_$round]
  puts "antenna round $round: [llength $violators] pins over a limit in OpenROAD's check"
  if {[llength $violators] == 0} {
    break
  }
  global_route -start_incremental -allow_congestion
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach item $violators {
    lassign $item net_name pin_name
    set net [find_named Net $net_name]
    set slash [string last / $pin_name]
    set inst [find_named Inst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[[$inst getMaster] isBlock]} {
      set edge [[$inst getBBox] yMax]
      set y [expr {$y >= $edge - [um 1] ? $edge + [um [expr {$partition_halo + $row_height}]] : [[$inst getBBox] yMin] - [um [expr {$partition_halo + $row_height}]]}]
    }
    set diode [odb::dbInst_create $block $diode_master "antenna_eco_[incr antenna_index]"]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    puts "diode beside $pin_name on [$net getName]"
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
}

# The repair names its cells and nets in an order of its own, which changed between two builds
# of the same sources (runs record route-4): the stage's new cells are named by master and
# place, and their nets after them, so that a build repeats byte for byte.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend added [list [[$inst getMaster] getName] $x $y $inst]
  }
}
set added [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $added]]]
# the name keeps the kind of repair that the repair's own name gave, for the cell counts
set index 0
foreach item $added {
  set inst [lindex $item 3]
  set kind cell
  foreach {candidate pattern} {hold {^hold[0-9]+$} setup {^(rebuffer|split|clone|gate_clone|remap)[0-9]+$}
                               limits {^(load_slew|load_cap|fanout|max_length|max_cap|wire)[0-9]+$}} {
    if {[regexp $pattern [$inst getName]]} {
      set kind $candidate
      break
    }
  }
  incr index
  while {[$block findInst eco_${kind}_$index] ne "NULL"} {
    incr index
  }
  $inst rename eco_${kind}_$index
}
set new_nets {}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    set key ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$key eq ""} {
      error "new net [$net getName] has no driver"
    }
    lappend new_nets [list $key $net]
  }
}
set index 0
foreach item [lsort -index 0 $new_nets] {
  incr index
  while {[$block findNet eco_net_$index] ne "NULL"} {
    incr index
  }
  [lindex $item 1] rename eco_net_$index
}
puts "named [llength $added] new cells and $index new nets by master and place"

write_db $place_dir/6_eco.odb
exit
