source flow/setup.tcl
read_db $place_dir/2_repair.odb
pad_scheduler
set block [ord::get_db_block]
set reports $place_dir/reports
file mkdir $reports

# The partition's abstract gives the gate area behind each input it reads and the diffusion
# behind each output, so the router's antenna repair sees those pins. An input without a gate
# area in the abstract, whose wire could break the rule unseen, gets a diode beside it.
if {$level eq "hekat_sfe"} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach partition [instances_of $partition_master] {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set mterm [$iterm getMTerm]
      if {![$iterm isInputSignal] || ([$mterm hasDefaultAntennaModel] && [llength [[$mterm getDefaultAntennaModel] getGateArea]] > 0)} {
        continue
      }
      set targets [list $iterm]
      foreach target $targets {
        set box [$target getBBox]
        set diode [odb::dbInst_create $block $diode_master "antenna_[incr diodes]"]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $held
        set x [$box xMin]
        set y [$box yMin]
        if {[$target getInst] eq $partition} {
          set edge [[$partition getBBox] yMax]
          set y [expr {$y >= $edge - [um 1] ? $edge + [um [expr {$partition_halo + $row_height}]] : [[$partition getBBox] yMin] - [um [expr {$partition_halo + $row_height}]]}]
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
      }
    }
  }
  puts "diodes at the partitions' pins: $diodes"
  global_connect
  detailed_placement
  check_placement -verbose
}

load_clocked_timing -placement
set_routing_layers -signal [dict get [list $partition_master $port_signal_layers hekat_sfe $top_signal_layers] $level]

# Capacity held back for pin access: the partition's values and the top's stand in the plan.
if {$level eq $partition_master} {
  dict for {layers adjustment} $port_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
} else {
  dict for {layers adjustment} $top_layer_adjustments {
    set_global_routing_layer_adjustment $layers [expr {$layers eq "Metal2" ? 0.0 : $adjustment}]
  }

  # Under each TopMetal1 strap the via stacks cut every Metal2 and Metal4 track at every rail,
  # so the cells there go up and down on the few tracks beside the strap's edges. In the gcells
  # at an edge the Metal2 share took one of those few tracks, and the route overflowed there by
  # a track or two. Metal2 keeps its share only in the gcell columns clear of the edges.
  set gcell [expr {15 * [ord::dbu_to_microns [[[ord::get_db_tech] findLayer Metal2] getPitch]]}]
  set edge_columns {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDX] == [um $top_strap_width]} {
          foreach x [list [$box xMin] [$box xMax]] {
            dict set edge_columns [expr {int(floor([ord::dbu_to_microns $x] / $gcell))}] 1
          }
        }
      }
    }
  }
  set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set columns [expr {int(ceil($die_width / $gcell))}]
  set first 0
  for {set column 0} {$column <= $columns} {incr column} {
    if {$column < $columns && ![dict exists $edge_columns $column]} {
      continue
    }
    if {$column > $first} {
      set_global_routing_region_adjustment [list [expr {$first * $gcell}] 0 [expr {min($column * $gcell, $die_width)}] $die_height] \
        -layer Metal2 -adjustment [dict get $top_layer_adjustments Metal2]
    }
    set first [expr {$column + 1}]
  }
  puts "gcell columns at the straps' edges without the Metal2 share: [dict size $edge_columns]"
}
# The partition's route ends with a track or a few over at single gcells beside the SRAM
# column, which a second full route does not clear, so it accepts that overflow and the
# detailed route and the router's checker judge it. At the top, accepted overflow came back as
# detours that cost 1.5 ns of setup, so the top stops on it.
global_route -congestion_report_file $reports/congestion.rpt -verbose {*}[dict get {sfe_port -allow_congestion hekat_sfe {}} $level]
if {$level eq "hekat_sfe" && abs([ord::dbu_to_microns [lindex [[$block getGCellGrid] getGridX] 1]] - $gcell) > 0.001} {
  error "the router's gcells are not $gcell um wide, so the Metal2 share stands on the wrong columns"
}
estimate_parasitics -global_routing
report_slack routed

# Repairs on the routes' wires, whose nets are routed again at the end. The partition's
# detailed routes came out up to 0.36 ns worse in setup than these estimates (run record
# route-5), which the repair rounds on the extracted wires close in one round, so its repairs
# here keep 0.1 ns and a tenth of the slew and load limits in hand; with 0.3 ns they added
# about 540 cells. Buffers on near loads with a nanosecond of slack to spare go again. The top's
# setup misses lie in its logic, and the cells that its setup repair added here overfilled the
# band's routes, so the top repairs only slew, load and hold here. The repair's slew margin
# applies to fanout too, so that at the top it split every net of seven or eight loads, 1,000
# buffers more than the slew asked for; the top aims under a tightened slew limit instead, with
# no margin.
global_route -start_incremental -allow_congestion
if {$level eq "hekat_sfe"} {
  set_max_transition 0.45 [current_design]
  repair_design -cap_margin 20 -max_wire_length 0
} else {
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 500
}
if {$level eq $partition_master} {
  repair_timing -setup -setup_margin 0.1
  upsize_slow_drivers [remove_near_buffers 100 8 1.0] 0.4
}
if {$level eq "hekat_sfe"} {
  set_dont_use $hold_padding_dont_use
}
repair_timing -hold -hold_margin [dict get {sfe_port 0.1 hekat_sfe 0.05} $level]
if {$level eq "hekat_sfe"} {
  unset_dont_use $hold_padding_dont_use
}
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $reports/antenna_global.rpt

estimate_parasitics -global_routing
report_slack global
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_global.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 > $reports/paths_global.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 >> $reports/paths_global.rpt
write_db $place_dir/3_global.odb
exit
