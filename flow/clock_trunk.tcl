set trunk_cell sg13g2_buf_16
set trunk_step 500.0

# points every trunk_step microns along a path of corners, the start left out
proc path_points {corners} {
  global trunk_step
  set points {}
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $trunk_step)))}]
    for {set k 1} {$k <= $count} {incr k} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $k / $count}] [expr {$y0 + ($y1 - $y0) * $k / $count}]]
    }
  }
  return $points
}

# buffers at the points, from the far end back to the start, each driving the one after it;
# returns them from the start
proc buffer_chain {loads points name} {
  global trunk_cell
  set index [llength $points]
  set chain {}
  foreach point [lreverse $points] {
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location $point \
      -buffer_name ${name}_$index -net_name ${name}_$index]
    set chain [linsert $chain 0 $buffer]
    set loads [input_pin $buffer]
    incr index -1
  }
  return $chain
}

proc input_pin {inst} {
  return [get_pins -of_objects $inst -filter "direction == input"]
}

proc output_pin {inst} {
  return [get_pins -of_objects $inst -filter "direction == output"]
}

proc output_net {inst} {
  return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

proc pin_location {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getBBox]
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# clock arrival at a pin, midway between early and late
proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [latency $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# clock pins of registers and macros behind a net, through buffers, inverters and clock gates,
# as timer pins
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master]} {
      set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
      if {[$output getNet] ne "NULL"} {
        set found [concat $found [clock_sinks [$output getNet]]]
      }
    } else {
      lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}
