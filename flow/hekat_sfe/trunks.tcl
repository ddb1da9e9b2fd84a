source flow/signal_trunk.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set partitions [instances_of $partition_master]
set band_bottom [expr {[ord::dbu_to_microns [[[lindex $partitions 0] getBBox] yMax]] + $partition_halo}]
set band_top [ord::dbu_to_microns [$core yMax]]
set spine_y [expr {($band_bottom + $band_top) / 2}]
set band_spine [list [list [expr {[ord::dbu_to_microns [$core xMin]] + 20}] $spine_y] \
  [list [expr {[ord::dbu_to_microns [$core xMax]] - 20}] $spine_y]]

# each partition's reset stage beside its rst_n pin
foreach partition $partitions {
  set pin [$partition findITerm rst_n]
  lassign [signal_location $pin] pin_x
  set gate [[[$pin getNet] getFirstOutput] getInst]
  set stage [list $gate]
  set frontier [list $gate]
  while {[llength $frontier]} {
    set inst [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {A0 A1 D}} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [regexp {^sg13g2_s?dfrbpq} [[[$driver getInst] getMaster] getName]] \
          && [string match *_reset.* [[$driver getInst] getName]] && [$driver getInst] ni $stage} {
        lappend stage [$driver getInst]
        lappend frontier [$driver getInst]
      }
    }
  }
  set x [um $pin_x]
  foreach inst $stage {
    $inst setLocation $x [um [expr {$band_bottom + $row_height}]]
    incr x [[$inst getMaster] getWidth]
  }
  puts "[$partition getName] reset stage: [join [lmap inst $stage {$inst getName}]]"
}

# Reset and scan enable as trunks with trees under their taps, built by place and held: left to
# the slew repair, those trees took 500 buffers more on the reset alone. The reset's recovery
# paths cross the band from its centre, so its trunk and trees are built of larger cells than
# the scan enable's, which has no timing in the functional mode.

# core reset after the test-mode multiplexer: the net with the most reset pins
set most 0
foreach net [$block getNets] {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr count
    }
  }
  if {$count > $most} {
    set most $count
    set core_reset $net
  }
}
puts "core reset [$core_reset getName], $most reset pins"
build_trunk $core_reset $band_spine -leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -hold_trees 1 -name trunk_reset

build_trunk [port_loads_net scan_en] $band_spine -trunk_cell sg13g2_buf_8 -tap_cell sg13g2_buf_8 \
  -leaf_cells {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4} \
  -hold_trees 1 -name trunk_scan

# Crossing bus: repeaters from the west stage straight across to the east stage, whose pins
# alone they drive. The bus toggles at peak load, and most of its power is the switching of its
# wires, so they are routed with a free track beside each to take off part of their coupling.
create_ndr -name spaced_bus -spacing *3
set bus_step 750.0
set bus_cell sg13g2_buf_4

# The first repeater of each bit stands midway between the band's first two VSS straps. West of
# the first one the rails are fed from one side only, since the first slot has no VSS strap, and
# with the repeaters 50 um from their registers that end of the band drew the densest rail
# current of the top.
set band_vss_straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]
        && [ord::dbu_to_microns [$box yMax]] > $band_bottom} {
      lappend band_vss_straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
}
set band_vss_straps [lsort -real -index 0 -unique $band_vss_straps]
set bus_first_x [expr {([lindex $band_vss_straps 0 1] + [lindex $band_vss_straps 1 0]) / 2}]
puts "crossing bus: first repeaters at x = $bus_first_x um"
foreach inst [$block getInsts] {
  if {![string match u_mm_pipe/u_mm_west.* [$inst getName]]} {
    continue
  }
  set net [driven_net $inst]
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [string match u_mm_pipe/u_mm_east.* [[$iterm getInst] getName]] ? $iterm : [continue]}
  }]
  if {[llength $loads] == 0} {
    continue
  }
  set start [signal_location [$net getFirstOutput]]
  set end [signal_location [lindex $loads 0]]
  set repeaters [repeat_net [list $start [list [lindex $end 0] [lindex $start 1]] $end] [lmap iterm $loads {timer_pin $iterm}] \
    -step $bus_step -lead [expr {max(50.0, $bus_first_x - [lindex $start 0])}] -cell $bus_cell -name trunk_bus]
  foreach cell $repeaters {
    assign_ndr -ndr spaced_bus -net [get_full_name [output_net $cell]]
  }
}

# Beat fields of the stream input to the four slices. Each field's buffers run along a spine at
# the mean height of its own sinks, on both sides of its register, each driving the queue entries
# and broadcast queue pins of its stretch and the next buffer. As a trunk with a tap at each
# slice, a tree under each tap of more than eight sinks and a trunk buffer every 500 um, a field
# took about 12 repeaters where its fanout and length need 4 to 5. Stretches of 1000 um reached
# 0.89 ns of slew at placement, so a buffer stands every 500 um at most.
set beat_step 500.0
set beat_cell sg13g2_buf_8
set beat_registers [lmap inst [$block getInsts] {
  expr {[string match {u_axis_in/beat_fields*} [$inst getName]] && [regexp {^sg13g2_s?dfrbpq} [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $beat_registers {
  set net [driven_net $inst]
  set sink_y [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [lindex [signal_location $iterm] 1] : [continue]}}]
  set beat_y [expr {[tcl::mathop::+ {*}$sink_y] / [llength $sink_y]}]
  set beat_spine [list [list [lindex $band_spine 0 0] $beat_y] [list [lindex $band_spine 1 0] $beat_y]]
  build_chain $net $beat_spine -step $beat_step -near 50.0 -cell $beat_cell -name trunk_beat
}

hold_signal_trunks
