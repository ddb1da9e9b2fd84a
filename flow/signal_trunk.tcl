source flow/clock_trunk.tcl
set signal_trunk_cells {}
set signal_trunk_nets {}

proc signal_location {iterm} {
  set box [$iterm getBBox]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set box [[$iterm getInst] getBBox]
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc timer_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the net behind a port, past the port's own buffer
proc port_loads_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [driven_net [[lindex $loads 0] getInst]]
  }
  return $net
}

# The loads behind buffers and pairs of inverters that synthesis put on a net join the net,
# and those cells go. An inverter whose loads are not all inverters is logic and stays a load.
proc join_repeaters {net} {
  set removed {}
  set loads {}
  set stack [list $net]
  while {[llength $stack]} {
    set here [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [driven_net $inst]
      if {[$inst isDoNotTouch] || $output eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend loads $iterm
        continue
      }
      if {[string match sg13g2_buf_* $master]} {
        lappend removed $inst
        lappend stack $output
        continue
      }
      set second [lmap load [$output getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
      set pair 1
      foreach other $second {
        if {[$other isDoNotTouch] || [driven_net $other] eq "NULL" || ![string match sg13g2_inv_* [[$other getMaster] getName]]} {
          set pair 0
        }
      }
      if {!$pair || [llength $second] == 0} {
        lappend loads $iterm
        continue
      }
      lappend removed $inst {*}$second
      foreach other $second {
        lappend stack [driven_net $other]
      }
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set inner [lmap inst $removed {driven_net $inst}]
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }
  foreach spare [lsort -unique $inner] {
    if {[llength [$spare getITerms]] == 0 && [llength [$spare getBTerms]] == 0} {
      odb::dbNet_destroy $spare
    }
  }
  puts "[$net getName]: [llength $removed] buffers and inverters of synthesis removed, [llength $loads] loads joined"
  return [llength $removed]
}

# distance along a path of corners to the point nearest {x y}, and that point
proc spine_position {spine x y} {
  set best {}
  set walked 0.0
  foreach from [lrange $spine 0 end-1] to [lrange $spine 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set share [expr {$length > 0 ? (($x - $x0) * ($x1 - $x0) + ($y - $y0) * ($y1 - $y0)) / ($length * $length) : 0.0}]
    set share [expr {min(1.0, max(0.0, $share))}]
    set px [expr {$x0 + $share * ($x1 - $x0)}]
    set py [expr {$y0 + $share * ($y1 - $y0)}]
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {$walked + $share * $length}] $px $py]
    }
    set walked [expr {$walked + $length}]
  }
  return [lrange $best 1 end]
}

proc spine_point {spine position} {
  set walked 0.0
  foreach from [lrange $spine 0 end-1] to [lrange $spine 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    if {$walked + $length >= $position || $to eq [lindex $spine end]} {
      set share [expr {$length > 0 ? min(1.0, max(0.0, ($position - $walked) / $length)) : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set walked [expr {$walked + $length}]
  }
}

# Sinks {pin x y} cut in halves across their longer side until each part fills at most
# fanout loads, the parts as full as the count allows.
proc split_sinks {sinks fanout} {
  set count [llength $sinks]
  if {$count <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $sinks]
  set parts [expr {int(ceil(double($count) / $fanout))}]
  set first [expr {min($count - 1, ($parts / 2) * $fanout)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $fanout] \
    [split_sinks [lrange $sorted $first end] $fanout]]
}

# A tree of buffers over sinks {pin x y}, built from the sinks upwards: each level groups the
# one below by place, a buffer at the centre of each group, the levels' cells from a list whose
# last entry serves the rest. Returns the top level, at most fanout entries.
proc local_tree {sinks fanout cells name} {
  set ::local_tree_cells {}
  set level 0
  while {[llength $sinks] > $fanout} {
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set upper {}
    foreach group [split_sinks $sinks $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap sink $group {lindex $sink 0}] -location [list $x $y] \
        -buffer_name ${name}_leaf -net_name ${name}_leaf]
      lappend ::local_tree_cells $buffer
      lappend upper [list [input_pin $buffer] $x $y]
    }
    set sinks $upper
    incr level
  }
  return $sinks
}

# buffers that synthesis put on a net go, their loads joining the net
proc remove_net_buffers {net} {
  set buffers {}
  set stack [list $net]
  while {[llength $stack]} {
    set here [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$here getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers [$inst getName]
        lappend stack [driven_net $inst]
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
}

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [signal_location $driver]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A net as a trunk along a spine, after the buffers that it had are taken out. The sinks are cut into groups that span at most tap_span along
# the spine, each driven by a tap at its centre. From a root on the spine nearest the driver, trunk buffers
# run outwards on both sides, each driving the taps within step of it and the next trunk
# buffer, with no more than fanout loads; a gap longer than step gets a trunk buffer every step.
# Sinks within near of the driver stay on it. Under each tap a tree of leaf_cells is built by
# place. The trunk and the taps, with the nets between them, are held, and with hold_trees the
# trees below the taps too; otherwise these are left to the slew repair.
proc build_trunk {net spine args} {
  array set option {-step 500.0 -tap_span 125.0 -near 0.0 -fanout 8 -trunk_cell sg13g2_buf_16
    -tap_cell sg13g2_buf_16 -leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -hold_trees 0 -name trunk}
  array set option $args
  set step $option(-step)
  set name $option(-name)

  remove_net_buffers $net
  lassign [driver_location $net] driver_x driver_y
  set root [lindex [spine_position $spine $driver_x $driver_y] 0]

  # sinks in order along the spine, a new group where the group would span more than tap_span
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [signal_location $iterm] x y
    if {hypot($x - $driver_x, $y - $driver_y) < $option(-near)} {
      continue
    }
    lappend items [list [expr {[lindex [spine_position $spine $x $y] 0] - $root}] $iterm $x $y]
  }
  if {[llength $items] == 0} {
    return {}
  }
  set groups [dict create]
  set count 0
  set start {}
  foreach item [lsort -real -index 0 $items] {
    lassign $item offset iterm x y
    if {$start eq "" || $offset - $start > $option(-tap_span)} {
      incr count
      set start $offset
    }
    dict lappend groups $count [list $iterm $x $y]
  }

  # a tap at the centre of each group's sinks, listed by side and distance from the root
  set cells {}
  set trunk_nets {}
  set side_taps(-1) {}
  set side_taps(1) {}
  dict for {group sinks} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    # a partition's pin gets an antenna diode beside it later, which counts as a load
    set fanout $option(-fanout)
    foreach sink $sinks {
      if {[[[lindex $sink 0] getInst] isBlock]} {
        set fanout [expr {$option(-fanout) - 1}]
      }
    }
    set sinks [lmap sink $sinks {lset sink 0 [timer_pin [lindex $sink 0]]}]
    set tops [local_tree $sinks $fanout $option(-leaf_cells) $name]
    if {$option(-hold_trees)} {
      lappend cells {*}$::local_tree_cells
      lappend trunk_nets {*}[lmap leaf $::local_tree_cells {output_net $leaf}]
    }
    set tap [insert_buffer -buffer_cell $option(-tap_cell) -load_pins [lmap sink $tops {lindex $sink 0}] \
      -location [list $x $y] -buffer_name ${name}_tap -net_name ${name}_tap]
    lappend cells $tap
    if {$option(-hold_trees)} {
      lappend trunk_nets [output_net $tap]
    }
    set offset [expr {[lindex [spine_position $spine $x $y] 0] - $root}]
    lappend side_taps([expr {$offset < 0 ? -1 : 1}]) [list [input_pin $tap] [expr {abs($offset)}]]
  }

  # plan: each node is {distance from the root, tap pins}; the root is shared by both sides
  set root_taps {}
  set root_room [expr {$option(-fanout) - 2}]
  foreach side {-1 1} {
    set nodes($side) {}
    set here 0.0
    set loads {}
    foreach item [lsort -real -index 1 $side_taps($side)] {
      lassign $item pin distance
      set room [expr {[llength $nodes($side)] == 0 ? $root_room - [llength $root_taps] : $option(-fanout) - 1 - [llength $loads]}]
      if {$distance - $here > $step || $room <= 0} {
        if {[llength $nodes($side)] > 0} {
          lset nodes($side) end 1 $loads
        }
        set here [expr {$here + min($step, $distance - $here)}]
        while {$distance - $here > $step} {
          lappend nodes($side) [list $here {}]
          set here [expr {$here + $step}]
        }
        lappend nodes($side) [list $here {}]
        set loads {}
      }
      if {[llength $nodes($side)] == 0} {
        lappend root_taps $pin
      } else {
        lappend loads $pin
      }
    }
    if {[llength $nodes($side)] > 0} {
      lset nodes($side) end 1 $loads
    }
  }

  # trunk buffers from the outer ends inwards, the root last
  set first {}
  foreach side {-1 1} {
    set next {}
    foreach node [lreverse $nodes($side)] {
      lassign $node distance loads
      set buffer [insert_buffer -buffer_cell $option(-trunk_cell) -load_pins [concat $loads $next] \
        -location [spine_point $spine [expr {$root + $side * $distance}]] -buffer_name ${name}_trunk -net_name ${name}_trunk]
      lappend cells $buffer
      lappend trunk_nets [output_net $buffer]
      set next [input_pin $buffer]
    }
    lappend first {*}$next
  }
  set buffer [insert_buffer -buffer_cell $option(-trunk_cell) -load_pins [concat $root_taps $first] \
    -location [spine_point $spine $root] -buffer_name ${name}_trunk -net_name ${name}_trunk]
  lappend cells $buffer
  lappend trunk_nets [output_net $buffer]

  lappend ::signal_trunk_cells {*}$cells
  lappend ::signal_trunk_nets {*}$trunk_nets
  return $cells
}

# A net as a trunk along a spine without taps: from a root on the spine nearest the driver,
# buffers run outwards on both sides, each driving the sinks of its stretch, nearest first, and
# the next buffer, with no more than fanout loads. A buffer starts at the sink that the one
# before has no room for, or step beyond the one before where no sink comes sooner. Sinks
# within near of the driver stay on it. The buffers and the nets that they drive are held.
proc build_chain {net spine args} {
  array set option {-step 500.0 -near 0.0 -fanout 8 -cell sg13g2_buf_8 -name chain}
  array set option $args
  set step $option(-step)
  remove_net_buffers $net
  lassign [driver_location $net] driver_x driver_y
  set root [lindex [spine_position $spine $driver_x $driver_y] 0]

  set side_sinks(-1) {}
  set side_sinks(1) {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [signal_location $iterm] x y
    if {hypot($x - $driver_x, $y - $driver_y) < $option(-near)} {
      continue
    }
    set offset [expr {[lindex [spine_position $spine $x $y] 0] - $root}]
    lappend side_sinks([expr {$offset < 0 ? -1 : 1}]) [list [timer_pin $iterm] [expr {abs($offset)}]]
  }

  # plan: the root's sinks, and on each side nodes {distance from the root, sink pins}
  set root_loads {}
  set root_room [expr {$option(-fanout) - 2}]
  foreach side {-1 1} {
    set nodes($side) {}
    set here 0.0
    foreach item [lsort -real -index 1 $side_sinks($side)] {
      lassign $item pin distance
      while {$distance - $here > $step} {
        set here [expr {$here + $step}]
        lappend nodes($side) [list $here {}]
      }
      if {[llength $nodes($side)] == 0} {
        if {[llength $root_loads] < $root_room} {
          lappend root_loads $pin
          continue
        }
        set here $distance
        lappend nodes($side) [list $here {}]
      } elseif {[llength [lindex $nodes($side) end 1]] >= $option(-fanout) - 1} {
        set here $distance
        lappend nodes($side) [list $here {}]
      }
      lset nodes($side) end 1 [concat [lindex $nodes($side) end 1] [list $pin]]
    }
  }

  # buffers from the outer ends inwards, the root last
  set cells {}
  set first {}
  foreach side {-1 1} {
    set next {}
    foreach node [lreverse $nodes($side)] {
      lassign $node distance loads
      set buffer [insert_buffer -buffer_cell $option(-cell) -load_pins [concat $loads $next] \
        -location [spine_point $spine [expr {$root + $side * $distance}]] -buffer_name $option(-name) -net_name $option(-name)]
      lappend cells $buffer
      set next [input_pin $buffer]
    }
    lappend first {*}$next
  }
  set loads [concat $root_loads $first]
  if {[llength $loads]} {
    lappend cells [insert_buffer -buffer_cell $option(-cell) -load_pins $loads \
      -location [spine_point $spine $root] -buffer_name $option(-name) -net_name $option(-name)]
  }
  foreach cell $cells {
    lappend ::signal_trunk_nets [output_net $cell]
  }
  lappend ::signal_trunk_cells {*}$cells
  return $cells
}

# repeaters along a path of corners, the first lead from its start and the others evenly at
# most step apart, the last driving the loads
proc repeat_net {corners loads args} {
  array set option {-step 500.0 -lead 0.0 -cell sg13g2_buf_4 -name repeater}
  array set option $args
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + hypot([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}]
  }
  set lead $option(-lead)
  set count [expr {int(ceil(($length - $lead) / $option(-step))) - ($lead > 0 ? 0 : 1)}]
  set spacing [expr {($length - $lead) / ($count + ($lead > 0 ? 0 : 1))}]
  set cells {}
  for {set k $count} {$k >= 1} {incr k -1} {
    set position [expr {$lead > 0 ? $lead + ($k - 1) * $spacing : $k * $spacing}]
    set buffer [insert_buffer -buffer_cell $option(-cell) -load_pins $loads \
      -location [spine_point $corners $position] -buffer_name $option(-name) -net_name $option(-name)]
    set cells [linsert $cells 0 $buffer]
    lappend ::signal_trunk_nets [output_net $buffer]
    set loads [input_pin $buffer]
  }
  lappend ::signal_trunk_cells {*}$cells
  return $cells
}

# the trunks and repeaters, and the nets that they drive, stay as built
# The rest of the placement is legalized with them, and they keep their places: the placer's
# wire-length pass moved trunk buffers hundreds of microns towards their loads.
proc hold_signal_trunks {} {
  if {[llength $::signal_trunk_cells]} {
    set_dont_touch $::signal_trunk_cells
    set_dont_touch $::signal_trunk_nets
  }
  detailed_placement
  foreach cell $::signal_trunk_cells {
    [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
  }
  puts "signal trunks: [llength $::signal_trunk_cells] cells, [llength $::signal_trunk_nets] nets held"
}
