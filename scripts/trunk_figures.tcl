source flow/setup.tcl
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]

# Placed databases are timed with ideal clocks on estimated wires, later ones behind the tree
# on estimated (-placement, -global_routing) or extracted wires (a SPEF file).
set parasitics $::env(FIGURES_PARASITICS)
if {[string match *8_placed* $::env(FIGURES_DB)]} {
  load_timing
  estimate_parasitics $parasitics
} else {
  load_clocked_timing $parasitics
}
puts "$level [file tail $::env(FIGURES_DB)], $corner corner, parasitics $parasitics"

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Buffers and delay cells are repeaters, and so are inverters in pairs: one on the net's own
# polarity whose loads are all inverters, and every inverter behind it. Other inverters are logic.
proc is_repeater {inst inverted} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return 1
  }
  if {![string match sg13g2_inv_* $master]} {
    return 0
  }
  if {$inverted} {
    return 1
  }
  set output [output_iterm $inst]
  if {$output eq "NULL"} {
    return 0
  }
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  foreach load $loads {
    if {![string match sg13g2_inv_* [[$load getMaster] getName]]} {
      return 0
    }
  }
  return [llength $loads]
}

# a tree from a net through its repeaters: {repeaters sinks nets depth}
proc walk_tree {net} {
  set repeaters {}
  set sinks {}
  set nets {}
  set depth 0
  set stack [list [list $net 0 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] here level inverted
    set stack [lrange $stack 0 end-1]
    lappend nets $here
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [output_iterm $inst]
      if {$output ne "NULL" && [is_repeater $inst $inverted]} {
        lappend repeaters $inst
        set depth [expr {max($depth, $level + 1)}]
        set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend stack [list [$output getNet] [expr {$level + 1}] [expr {$inverted ^ $flip}]]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $repeaters $sinks $nets $depth]
}

proc area {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $total
}

proc worst_slew {nets} {
  set worst 0.0
  set where {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $worst $where]
}

# least of a pin property over pins, with the pin
proc least {pins property} {
  set best {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && ($best eq "" || $value < [lindex $best 0])} {
      set best [list $value [get_full_name $pin]]
    }
  }
  return $best
}

proc masters {insts} {
  set count [dict create]
  foreach inst $insts {
    dict incr count [[$inst getMaster] getName]
  }
  return [lsort -stride 2 $count]
}

if {$level eq $partition_master} {
  # reset from the port through the port buffer and the tree to the reset pins
  set port_net [[$block findBTerm rst_n] getNet]
  lassign [walk_tree $port_net] repeaters sinks nets depth
  set reset_pins [lmap iterm $sinks {expr {[[$iterm getMTerm] getName] eq "RESET_B" ? [sta::db_to_sta_pin $iterm] : [continue]}}]
  set port [get_ports rst_n]
  set port_late [get_property $port arrival_max_rise]
  set port_early [get_property $port arrival_min_rise]
  set late {}
  set early {}
  foreach pin $reset_pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  puts [format "reset tree: %d repeaters, %.0f um2, depth %d, %d sinks of which %d reset pins" \
    [llength $repeaters] [area $repeaters] $depth [llength $sinks] [llength $reset_pins]]
  puts "reset repeaters: [masters $repeaters]"
  puts [format "reset arrival at the port %.3f / %.3f ns (early / late)" $port_early $port_late]
  puts [format "reset arrival at the reset pins: early %.3f to %.3f ns, late %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  puts [format "reset insertion from the port: early %.3f to %.3f ns, late %.3f to %.3f ns" \
    [expr {[tcl::mathfunc::min {*}$early] - $port_early}] [expr {[tcl::mathfunc::max {*}$early] - $port_early}] \
    [expr {[tcl::mathfunc::min {*}$late] - $port_late}] [expr {[tcl::mathfunc::max {*}$late] - $port_late}]]
  lassign [least $reset_pins slack_max] slack pin
  puts [format "recovery slack %.3f ns at %s" $slack $pin]
  lassign [least $reset_pins slack_min] slack pin
  puts [format "removal slack %.3f ns at %s" $slack $pin]
  lassign [worst_slew $nets] slew pin
  puts [format "worst slew on the reset nets %.3f ns at %s" $slew $pin]
} else {
  # the beat fields of the stream input, each register's tree
  set registers [lmap inst [$block getInsts] {
    expr {[string match {u_axis_in/beat_fields*} [$inst getName]] && [regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  set all_repeaters {}
  set all_sinks {}
  set all_nets {}
  set trees 0
  foreach register $registers {
    lassign [walk_tree [[output_iterm $register] getNet]] repeaters sinks nets depth
    incr trees
    lappend all_repeaters {*}$repeaters
    lappend all_sinks {*}$sinks
    lappend all_nets {*}$nets
  }
  set entry_pins {}
  set queue_pins {}
  foreach iterm $all_sinks {
    set name [[$iterm getInst] getName]
    if {[string match {u_axis_in/gen_port*.u_feed.gen_entry*} $name]} {
      lappend entry_pins [sta::db_to_sta_pin $iterm]
    } elseif {[string match u_bcast/* $name]} {
      lappend queue_pins [sta::db_to_sta_pin $iterm]
    }
  }
  puts [format "beat field trees: %d, %d repeaters, %.0f um2, %d sinks (%d queue entries, %d broadcast queue pins)" \
    $trees [llength $all_repeaters] [area $all_repeaters] [llength $all_sinks] [llength $entry_pins] [llength $queue_pins]]
  puts "beat repeaters: [masters $all_repeaters]"
  set sink_pins [lmap iterm $all_sinks {sta::db_to_sta_pin $iterm}]
  foreach {name pins} [list entries $entry_pins "broadcast queues" $queue_pins "sinks of all kinds" $sink_pins] {
    lassign [least $pins slack_max] slack pin
    puts [format "setup slack into the %s %.3f ns at %s" $name $slack $pin]
    lassign [least $pins slack_min] slack pin
    puts [format "hold slack into the %s %.3f ns at %s" $name $slack $pin]
  }
  lassign [worst_slew $all_nets] slew pin
  puts [format "worst slew on the beat field nets %.3f ns at %s" $slew $pin]
}
exit
