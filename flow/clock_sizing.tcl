proc clock_load_pins {inst} {
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# the buffers that the tree builder has added so far
proc tree_buffers {} {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[string match clkbuf* [$inst getName]] ? $inst : [continue]}}]
}

# number of tree buffers above a buffer, up to the first driver that is not one of them
proc clock_depth {inst members} {
  set depth 0
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $members [[$driver getInst] getName]]} {
      return $depth
    }
    set inst [$driver getInst]
    incr depth
  }
}

# Each buffer of the tree builder gets the smallest cell of the list that keeps the slew at
# every pin that it drives within the limit, the deepest first, so that a buffer is sized on
# the input pins of its loads as they are sized. A buffer whose loads then see more than the
# limit, since its driver shrank, goes up a size until none does.
proc size_clock_buffers {buffers cells slew_limit} {
  set members [dict create]
  foreach inst $buffers {
    dict set members [$inst getName] $inst
  }
  set order [lsort -integer -decreasing -index 1 [lmap inst $buffers {list $inst [clock_depth $inst $members]}]]
  foreach item $order {
    set inst [lindex $item 0]
    set name [$inst getName]
    set loads [clock_load_pins $inst]
    if {[llength $loads] == 0} {
      continue
    }
    set chosen [lindex $cells end]
    foreach cell $cells {
      replace_cell $name $cell
      if {[worst_slew $loads] <= $slew_limit} {
        set chosen $cell
        break
      }
    }
    replace_cell $name $chosen
  }
  for {set round 0} {$round < 8} {incr round} {
    set raised 0
    foreach item $order {
      set inst [lindex $item 0]
      set size [lsearch -exact $cells [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $cells] - 1} {
        continue
      }
      if {[worst_slew [clock_load_pins $inst]] > $slew_limit} {
        replace_cell [$inst getName] [lindex $cells [expr {$size + 1}]]
        incr raised
      }
    }
    if {$raised == 0} {
      break
    }
  }
}

# buffers and delay cells of the clock network whose output drives nothing, with the ones
# that drove only them
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set unloaded {}
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || ![sta::is_clock [get_pins "[$inst getName]/A"]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} {
        lappend unloaded $inst
      }
    }
    if {[llength $unloaded] == 0} {
      break
    }
    foreach inst $unloaded {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
  return $removed
}
