source flow/setup.tcl
read_db $::env(FLOW_ECO_START)
set block [ord::get_db_block]
set reports $place_dir/reports
file mkdir $reports
set final_dir $level_dir/final
file mkdir $final_dir
set signal_layers [split [dict get [list $partition_master $port_signal_layers hekat_sfe $top_signal_layers] $level] -]
source $::env(FLOW_ECO_PATCH)

proc output_iterms {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc is_combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE"
    && ![regexp {^sg13g2_(s?df|dl|s?lgcp|sighold|antenna|fill|decap|tie)} [$master getName]]}]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# every start cell keeps its place
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_cells $inst [$inst getPlacementStatus]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Start cells are locked for the whole stage: the repair legalizes the cells that it adds and
# moved unlocked neighbours by a site.
dict for {inst status} $start_cells {
  if {$status in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}

# the old cones: combinational cells behind the inputs that change
set cone {}
set frontier {}
foreach item $eco_reconnect {
  lassign $item inst_name pin net_name old_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old_name} {
    error "$inst_name/$pin is not on $old_name, the net of the frozen layout's netlist"
  }
  lappend frontier $net
}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_combinational $inst] && ![dict exists $cone $inst]} {
      dict set cone $inst 1
      foreach input [input_iterms $inst] {
        if {[$input getNet] ne "NULL"} {
          lappend frontier [$input getNet]
        }
      }
    }
  }
}

global_route -start_incremental -allow_congestion

# new nets and cells, and the changed inputs moved to them
set touched_nets {}
foreach name [concat $eco_nets [lmap item $eco_registers {lindex $item 2}]] {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  dict set touched_nets [odb::dbNet_create $block $name] 1
}
set new_cells {}
foreach item $eco_cells {
  lassign $item name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cannot add $name ($master_name)"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name for $name/$pin"
    }
    [$inst findITerm $pin] connect $net
    dict set touched_nets $net 1
  }
  lappend new_cells $inst
}
foreach item $eco_reconnect {
  lassign $item inst_name pin net_name old_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  dict set touched_nets [$iterm getNet] 1
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

# A new register is a scan register of its sibling's kind on the sibling's clock leaf, reset and
# scan enable, and goes into the scan chain just ahead of the sibling.
set new_registers {}
set held_nets {}
foreach item $eco_registers {
  lassign $item name sibling_name q_name pins
  set sibling [$block findInst $sibling_name]
  if {$sibling eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cannot add register $name beside $sibling_name"
  }
  set inst [odb::dbInst_create $block [$sibling getMaster] $name]
  foreach pin {CLK RESET_B SCE} {
    set net [[$sibling findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched_nets $net 1
    dict set held_nets $net 1
  }
  set scan_in [[$sibling findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_in
  [$sibling findITerm SCD] disconnect
  [$sibling findITerm SCD] connect [$block findNet $q_name]
  [$inst findITerm Q] connect [$block findNet $q_name]
  dict set touched_nets $scan_in 1
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [$block findNet $net_name]
    dict set touched_nets [$block findNet $net_name] 1
  }
  lappend new_cells $inst
  lappend new_registers $inst $sibling
}

# cells of the old cones that now drive nothing, removed with their diodes
set removed_cells {}
set removing 1
while {$removing} {
  set removing 0
  dict for {inst _} $cone {
    set outputs [output_iterms $inst]
    set dead 1
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [signal_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [input_iterms $inst] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched_nets [$iterm getNet] 1
      }
    }
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched_nets $net 1
        foreach diode [$net getITerms] {
          if {[string match sg13g2_antenna* [[[$diode getInst] getMaster] getName]]} {
            lappend removed_cells "[[$diode getInst] getName] [[[$diode getInst] getMaster] getName]"
            dict unset start_cells [$diode getInst]
            odb::dbInst_destroy [$diode getInst]
          }
        }
      }
    }
    lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
    set cone [dict remove $cone $inst]
    dict unset start_cells $inst
    odb::dbInst_destroy $inst
    set removing 1
  }
}
foreach net [dict keys $touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set touched_nets [dict remove $touched_nets $net]
    odb::dbNet_destroy $net
  }
}

# New cells go next to the cells that they join. Their places are first found as the balance of
# their connections (the drivers of their inputs and the loads of their outputs), the start
# cells held fixed; the nets that the ECO touched are then repaired on those places, and at
# last each new cell goes on the nearest run of abutting fill cells in a row that is wide
# enough. Those fill cells are taken out, and no start cell moves.
# A new register goes to the cells that read it, with its input wire to cross. An existing
# driver of a new cell's input counts four times: its net gained a load, and the driver keeps
# its size, so the new wire is better driven by the new cell.
proc peers {inst} {
  set found {}
  set register [dict exists $::is_register $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ($register && ![$iterm isOutputSignal])} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
        continue
      }
      set weight [expr {[$iterm isInputSignal] && ![dict exists $::is_new $peer] ? 4 : 1}]
      lappend found $peer $weight
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_register {}
foreach {inst sibling} $new_registers {
  dict set is_register $inst 1
}
set is_new {}
foreach inst $new_cells {
  dict set is_new $inst 1
}
proc balance {inst fixed_only} {
  set sum_x 0
  set sum_y 0
  set total 0
  foreach {peer weight} [peers $inst] {
    if {[dict exists $::is_new $peer]} {
      if {$fixed_only || ![dict exists $::places $peer]} {
        continue
      }
      lassign [dict get $::places $peer] x y
    } else {
      lassign [centre $peer] x y
    }
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    incr total $weight
  }
  if {$total == 0} {
    return {}
  }
  return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

set places {}
foreach inst $new_cells {
  set place [balance $inst 1]
  if {$place ne ""} {
    dict set places $inst $place
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set place [balance $inst 0]
    if {$place ne ""} {
      dict set places $inst $place
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places $inst]} {
    error "[$inst getName] joins no placed cell"
  }
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set touched_names [lmap net [dict keys $touched_nets] {$net getName}]

# Repair on the estimated wires: only the new cells may change and only the ECO's nets may be
# buffered; every start cell and every other net stays as it is.
load_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach net [$block getNets] {
  if {![dict exists $touched_nets $net] || [dict exists $held_nets $net] || [$net getSigType] ne "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
dict for {inst status} $start_cells {
  $inst setDoNotTouch 1
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
dict for {inst status} $start_cells {
  $inst setDoNotTouch 0
}
set new_cells {}
set kept_start 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells $inst]} {
    incr kept_start
  } else {
    lappend new_cells $inst
  }
}
if {$kept_start != [dict size $start_cells]} {
  error "the repair removed [expr {[dict size $start_cells] - $kept_start}] start cells"
}
puts "after the repair on the estimated wires: [llength $new_cells] new cells"
set is_eco_cell {}
foreach inst $new_cells {
  dict set is_eco_cell $inst 1
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set search [um 60]
set removed_fill 0

# The channel beside the SRAM column carries the routes that the SRAMs block, and new cells
# there crowded it past what the router could finish: no new cell goes within 20 um of a macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set macro_margin [um 20]
proc near_macro {x y width} {
  foreach box $::macro_boxes {
    if {$x + $width > [$box xMin] - $::macro_margin && $x < [$box xMax] + $::macro_margin
        && $y + $::row_height > [$box yMin] - $::macro_margin && $y < [$box yMax] + $::macro_margin} {
      return 1
    }
  }
  return 0
}

# Each of the cells goes on the nearest run of abutting fill cells, in a row, that is wide
# enough; the fill cells there are taken out. The legalizer then sees every other cell locked,
# so that it can only confirm the places, and fill goes back into the gaps.
proc legalize {cells} {
  global block row_height site_width search start_cells removed_fill
  set fill_runs {}
  foreach fill [$block getInsts] {
    if {[string match sg13g2_fill_* [[$fill getMaster] getName]]} {
      set box [$fill getBBox]
      dict lappend fill_runs [$box yMin] [list [$box xMin] [$box xMax] $fill]
    }
  }
  dict for {y fills} $fill_runs {
    dict set fill_runs $y [lsort -integer -index 0 $fills]
  }
  set moving {}
  foreach inst $cells {
    dict set moving $inst 1
    lassign [centre $inst] target_x target_y
    $inst setPlacementStatus NONE
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {y fills} $fill_runs {
      if {abs($y + $row_height / 2 - $target_y) > $search} {
        continue
      }
      set run_start ""
      set run_end ""
      foreach item [concat $fills [list {-1 -1 {}}]] {
        lassign $item x0 x1 fill
        if {$run_end ne "" && $x0 == $run_end} {
          set run_end $x1
          continue
        }
        if {$run_end ne "" && $run_end - $run_start >= $width} {
          set x [expr {$target_x - $width / 2}]
          set x [expr {max($run_start, min($x, $run_end - $width))}]
          set x [expr {$run_start + (($x - $run_start) / $site_width) * $site_width}]
          if {![near_macro $x $y $width]} {
            set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $x $y]
            }
          }
        }
        set run_start $x0
        set run_end $x1
      }
    }
    if {$best eq ""} {
      error "no free sites for [$inst getName] within 60 um of its place"
    }
    lassign $best distance x y
    set kept {}
    set orient R0
    foreach item [dict get $fill_runs $y] {
      lassign $item x0 x1 fill
      if {$x0 < $x + $width && $x1 > $x} {
        set orient [$fill getOrient]
        if {[dict exists $start_cells $fill]} {
          incr removed_fill
          dict unset start_cells $fill
        }
        odb::dbInst_destroy $fill
      } else {
        lappend kept $item
      }
    }
    dict set fill_runs $y $kept
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  # the clock tree's cells are FIRM, which the legalizer may still move
  set held {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {![dict exists $moving $inst] && $status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend held $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
}

# Markers that the first pass leaves are routed again, at most five times; the extraction
# refuses a layout with shorts.
proc router_markers {} {
  set file [open $::reports/route_drc.rpt]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

proc route_again {nets} {
  global reports signal_layers
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  for {set pass 1} {$pass <= 6} {incr pass} {
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
      -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
    set markers [router_markers]
    puts "routing pass $pass: $markers router markers"
    if {$markers == 0} {
      return
    }
  }
  error "$markers router markers after six passes"
}

proc signal_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set nets [$iterm getNet] 1
      }
    }
  }
  return $nets
}

legalize $new_cells

# the new cells' places, kept before routing
set output [open $reports/functional_eco_places.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $output [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $output

# Only the nets whose pins changed are routed again: those that the patch touched and still
# exist, and every net of a new cell.
set route_nets [signal_nets $new_cells]
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set route_nets $net 1
  }
}
route_again [dict keys $route_nets]

# Repair on the extracted wires, only on the ECO's nets and new cells, and routed again, until
# the ECO's nets meet the limits and every path through them its slack, at most three times.
# The cells that the legalizer moved from their estimated places can leave long wires.
set eco_slew_limit 0.44
set previous_nets {}
set buffer_index 0
for {set round 1} {$round <= 4} {incr round} {
  extract_routed_wires $place_dir/functional_eco.spef
  load_clocked_timing $place_dir/functional_eco.spef
  report_slack functional_eco_$round
  set_max_transition $eco_slew_limit [current_design]
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set repair_nets {}
  foreach line [split $limits "\n"] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[dict exists $route_nets $net] && ![dict exists $held_nets $net]} {
          dict set repair_nets $net 1
        }
      }
    }
  }
  set paths [concat \
    [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] \
    [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0]]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_property $pin clocks] eq ""} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[dict exists $route_nets $net] && ![dict exists $held_nets $net]} {
          dict set repair_nets $net 1
        }
      }
    }
  }
  puts "repair round $round: [dict size $repair_nets] of the ECO's nets over a limit or on a failing path"
  if {[dict size $repair_nets] == 0 || $round == 4} {
    break
  }

  global_route -start_incremental -allow_congestion
  set before {}
  foreach inst [$block getInsts] {
    dict set before $inst [[$inst getMaster] getName]
    if {![dict exists $is_eco_cell $inst]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $repair_nets $net]} {
      $net setDoNotTouch 1
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.05

  # A net of a new cell that the last round's repair left over a limit gets a buffer halfway
  # to its loads: the repair sized its wires on the global routes, which were shorter.
  foreach net [dict keys $repair_nets] {
    if {[catch {$net getName} name] || ![dict exists $previous_nets $name]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![dict exists $is_eco_cell [$driver getInst]] || [llength $loads] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [centre [$load getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    lassign [centre [$driver getInst]] x0 y0
    set x [expr {($x0 + $sum_x / [llength $loads]) / 2}]
    set y [expr {($y0 + $sum_y / [llength $loads]) / 2}]
    incr buffer_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_buffer_$buffer_index]
    set driven [odb::dbNet_create $block eco_buffer_net_$buffer_index]
    $driver disconnect
    $driver connect $driven
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "buffered [$net getName] halfway from [[$driver getInst] getName] to its [llength $loads] loads"
  }
  set previous_nets {}
  dict for {net _} $repair_nets {
    if {![catch {$net getName} name]} {
      dict set previous_nets $name 1
    }
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  set changed {}
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
      dict set is_eco_cell $inst 1
      lappend new_cells $inst
      lappend changed $inst
    } elseif {[dict get $before $inst] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "repair round $round added or resized [llength $changed] cells"
  legalize $changed
  set nets [signal_nets $changed]
  dict for {net _} $repair_nets {
    if {![catch {$net getName}]} {
      dict set nets $net 1
    }
  }
  set route_nets [dict merge $route_nets $nets]
  route_again [dict keys $nets]
}
set_max_transition 0.5 [current_design]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/functional_eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/functional_eco_hold.txt
check_antennas -report_file $reports/antenna.rpt
set touched_nets $route_nets

# The scan report gets one register more in each chain that a new register joined, found by
# following the chain from the register to its scan output.
proc next_in_chain {net} {
  set frontier [list $net]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
          return [list out $index]
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list register [$iterm getInst]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv|dll|dlh)} [[[$iterm getInst] getMaster] getName]]} {
          foreach output [output_iterms [$iterm getInst]] {
            if {[$output getNet] ne "NULL"} {
              lappend next_frontier [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return {}
}

# the scan chain of a register, found by following the chain to its scan output
proc chain_of {inst} {
  for {set step 0} {$step < 100000} {incr step} {
    set found [next_in_chain [[$inst findITerm Q] getNet]]
    if {$found eq ""} {
      error "the scan chain stops after [$inst getName]"
    }
    lassign $found kind item
    if {$kind eq "out"} {
      return $item
    }
    set inst $item
  }
  error "the scan chain through [$inst getName] does not end"
}
set joined {}
foreach {inst sibling} $new_registers {
  dict incr joined [chain_of $inst]
  if {[chain_of $sibling] != [chain_of $inst]} {
    error "[$inst getName] and [$sibling getName] are on different chains"
  }
}
set input [open $::env(FLOW_ECO_SCAN_REPORT)]
set output [open $final_dir/scan_chains.txt w]
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) (clock \S+ registers) (\d+)(.*)$} $line -> index words count rest] && [dict exists $joined $index]} {
    set line "chain $index $words [expr {$count + [dict get $joined $index]}]$rest"
  }
  puts $output $line
}
close $input
close $output

dict for {inst status} $start_cells {
  $inst setPlacementStatus $status
}

# start cells that are still there, each in its place with its master
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lassign [dict get $start_places $name] x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $name
      puts "moved $name from $x $y $orient to [$inst getLocation] [$inst getOrient], [$inst getPlacementStatus]"
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
  }
}
if {[llength $moved] || [llength $resized]} {
  error "start cells moved: [llength $moved] ([lrange $moved 0 4]), resized: [llength $resized] ([lrange $resized 0 4])"
}

# the ECO's record
set output [open $reports/functional_eco.txt w]
puts $output "registers added [expr {[llength $new_registers] / 2}]"
foreach {inst sibling} $new_registers {
  puts $output "  [$inst getName] ahead of [$sibling getName] on scan chain [chain_of $inst]"
}
puts $output "cells added [llength $new_cells]"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $output [format "  added %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $output "cells removed [llength $removed_cells]"
foreach line $removed_cells {
  puts $output "  removed $line"
}
puts $output "fill cells taken out $removed_fill"
puts $output "nets routed again [dict size $touched_nets]"
foreach net [dict keys $touched_nets] {
  puts $output "  net [$net getName]"
}
close $output
set output [open $final_dir/eco_cells.txt w]
foreach inst $new_cells {
  puts $output [$inst getName]
}
close $output

write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
exit
