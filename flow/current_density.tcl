# the technology LEF's layer resistances into the database, and its DC current limits in
# amperes per micron of width or per cut into current_limit
proc read_kit_layers {} {
  global kit tech current_limit
  set source [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
  set layer ""
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      continue
    }
    if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> per_square value]} {
      [$tech findLayer $layer] setResistance $value
    }
    if {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
      set current_limit($layer) [expr {$value * 1e-3}]
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $layer} {
      set layer ""
    }
  }
  close $source
}

# metal shapes of a supply net and of its blocks' pins, and its vias with their cuts, in microns
proc supply_shapes {net} {
  set shapes {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list [[$box getTechLayer] getName] {*}[box_microns $box]]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set cuts 0
      set layers {}
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
        } else {
          lappend layers [$layer getName]
          lappend shapes [list [$layer getName] {*}[box_microns $part $x $y]]
        }
      }
      lappend vias [list [lsort $layers] $cuts {*}[box_microns $box]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [list [$layer getName] {*}[box_microns $rect]]
      }
    }
  }
  return [list $shapes $vias]
}

proc box_microns {box {x 0} {y 0}} {
  return [lmap value [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] {
    ord::dbu_to_microns $value
  }]
}

proc compare_levels {a b} {
  global tech
  return [expr {[[$tech findLayer $a] getRoutingLevel] - [[$tech findLayer $b] getRoutingLevel]}]
}

proc compare_numbers {a b} {
  global tech
  return [expr {[[$tech findLayer $a] getNumber] - [[$tech findLayer $b] getNumber]}]
}

proc keep_worst {name layer ratio place} {
  upvar $name ratios
  if {![dict exists $ratios $layer] || $ratio > [lindex [dict get $ratios $layer] 0]} {
    dict set ratios $layer [list $ratio $place]
  }
}

# current density of every piece against the limit: a wire piece by the narrowest box of its
# layer under its middle (pins of abutting SRAMs make one piece), a via by its whole current
# over its cuts. The drop analysis also joins the rails to nodes inside the standard cells'
# supply pins; those pieces are no wire of the grid and are counted apart.
proc current_density {net pieces_file} {
  global current_limit tech
  set bucket 20.0
  lassign [supply_shapes $net] shapes vias
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    for {set i [expr {int($left / $bucket)}]} {$i <= int($right / $bucket)} {incr i} {
      for {set j [expr {int($bottom / $bucket)}]} {$j <= int($top / $bucket)} {incr j} {
        lappend wire_index($layer,$i,$j) [lrange $shape 1 end]
      }
    }
  }
  set number 0
  foreach via $vias {
    lassign $via layers cuts left bottom right top
    for {set i [expr {int($left / $bucket)}]} {$i <= int($right / $bucket)} {incr i} {
      for {set j [expr {int($bottom / $bucket)}]} {$j <= int($top / $bucket)} {incr j} {
        lappend via_index([join $layers -],$i,$j) [list $number $cuts $left $bottom $right $top]
      }
    }
    incr number
  }

  # standard cells, for the pieces that the drop analysis runs inside their supply pins
  foreach inst [[$net getBlock] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [box_microns [$inst getBBox]]
    lassign $box left bottom right top
    for {set i [expr {int($left / $bucket)}]} {$i <= int($right / $bucket)} {incr i} {
      for {set j [expr {int($bottom / $bucket)}]} {$j <= int($top / $bucket)} {incr j} {
        lappend cell_index($i,$j) $box
      }
    }
  }
  set ::cell_pieces 0
  set ::cell_current 0.0

  set ratios [dict create]
  set source [open $pieces_file]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line ,] from_layer x0 y0 to_layer x1 y1 current
    set key [expr {int(($x0 + $x1) / 2 / $bucket)}],[expr {int(($y0 + $y1) / 2 / $bucket)}]
    if {$from_layer eq $to_layer} {
      set width ""
      foreach box [expr {[info exists wire_index($from_layer,$key)] ? $wire_index($from_layer,$key) : {}}] {
        lassign $box left bottom right top
        if {($x0 + $x1) / 2 >= $left - 0.01 && ($x0 + $x1) / 2 <= $right + 0.01
            && ($y0 + $y1) / 2 >= $bottom - 0.01 && ($y0 + $y1) / 2 <= $top + 0.01} {
          set side [expr {$y0 == $y1 ? $top - $bottom : $right - $left}]
          if {$width eq "" || $side < $width} {
            set width $side
          }
        }
      }
      if {$width eq "" && $from_layer eq "Metal1"} {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        foreach box [expr {[info exists cell_index($key)] ? $cell_index($key) : {}}] {
          lassign $box left bottom right top
          if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            incr ::cell_pieces
            set ::cell_current [expr {max($::cell_current, abs($current))}]
            set width inside
            break
          }
        }
        if {$width eq "inside"} {
          continue
        }
      }
      if {$width eq ""} {
        error "no $from_layer shape of [$net getName] holds the piece from $x0 $y0 to $x1 $y1"
      }
      keep_worst ratios $from_layer [expr {$current / $width / $current_limit($from_layer)}] "$x0 $y0"
    } else {
      set pair [join [lsort [list $from_layer $to_layer]] -]
      # The analysis puts a via's piece between nodes of the two layers' grids, which may lie
      # a few microns beside the via itself: the piece goes to the nearest via of its pair of
      # layers within 10 um of its middle.
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set found ""
      set nearest 10.0
      for {set i [expr {int($x / $bucket) - 1}]} {$i <= int($x / $bucket) + 1} {incr i} {
        for {set j [expr {int($y / $bucket) - 1}]} {$j <= int($y / $bucket) + 1} {incr j} {
          foreach via [expr {[info exists via_index($pair,$i,$j)] ? $via_index($pair,$i,$j) : {}}] {
            lassign $via number cuts left bottom right top
            set distance [expr {hypot(max($left - $x, 0, $x - $right), max($bottom - $y, 0, $y - $top))}]
            if {$distance <= $nearest} {
              set nearest $distance
              set found $via
            }
          }
        }
      }
      if {$found eq ""} {
        error "no via of [$net getName] between $from_layer and $to_layer at $x0 $y0"
      }
      lassign $found number cuts
      set via_current($number) [expr {[info exists via_current($number)] ? $via_current($number) + $current : $current}]
      set lower [lindex [lsort -command compare_levels [list $from_layer $to_layer]] 0]
      set via_cuts($number) [list $cuts [[[$tech findLayer $lower] getUpperLayer] getName] "$x0 $y0"]
    }
  }
  close $source
  foreach number [array names via_current] {
    lassign $via_cuts($number) cuts layer place
    keep_worst ratios $layer [expr {$via_current($number) / $cuts / $current_limit($layer)}] $place
  }
  return $ratios
}

# The drop analysis joins each cell to the nearest node of the grid, which at placement is a
# via stack, so a rail's own current between two stacks never shows in its segment currents.
# Each Metal1 rail is taken here as a wire between ideal stacks instead: a cell between two
# stacks sends its current to both in inverse ratio to its distance, and a cell beyond the last
# stack of a rail sends it all along the rail to that stack. The worst piece of each rail is at
# a stack's edge. Cell currents are each instance's power at the loaded activity over the supply.
proc rail_current_density {net spans_file} {
  global current_limit supply_voltage
  set merge [ord::microns_to_dbu 3.0]

  # rails and the via stacks on them, by the rail's centre line
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "Metal1" && [$box getDX] > [$box getDY]} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          lappend rails($centre) [list [$box xMin] [$box xMax] [$box getDY]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal1"} {
        lappend vias([expr {([$box yMin] + [$box yMax]) / 2}]) [list [$box xMin] [$box xMax]]
      }
    }
  }

  # each cell's current on the rail that its supply pin sits on
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set power [lindex [sta::instance_power [sta::db_inst_to_sta $inst] [sta::cmd_scene]] 3]
    if {$power <= 0.0} {
      continue
    }
    # upright cells have VSS at the bottom, flipped rows at the top
    set box [$inst getBBox]
    set upright [expr {[$inst getOrient] in {R0 MY}}]
    set y [expr {$upright == ([$net getSigType] eq "GROUND") ? [$box yMin] : [$box yMax]}]
    lappend loads($y) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$power / $supply_voltage}]]
  }

  set worst [list 0.0 {} {}]
  set output [open $spans_file w]
  puts $output "x, y, from, to, stacks, current, ratio"
  foreach centre [array names rails] {
    if {![info exists vias($centre)] || ![info exists loads($centre)]} {
      continue
    }
    set stacks {}
    foreach span [lsort -integer -index 0 $vias($centre)] {
      lassign $span left right
      if {[llength $stacks] && $left - [lindex $stacks end 1] <= $merge} {
        lset stacks end 1 [expr {max($right, [lindex $stacks end 1])}]
      } else {
        lappend stacks [list $left $right]
      }
    }
    foreach piece $rails($centre) {
      lassign $piece piece_left piece_right width
      set edges [list $piece_left]
      foreach stack $stacks {
        lassign $stack left right
        if {$right > $piece_left && $left < $piece_right} {
          lappend edges $left $right
        }
      }
      lappend edges $piece_right
      if {[llength $edges] == 2} {
        continue
      }
      # gaps between stacks: from, to, whether each end is a stack, current to each end
      set gaps {}
      foreach {from to} $edges {
        lappend gaps [list $from $to [expr {$from != $piece_left}] [expr {$to != $piece_right}] 0.0 0.0]
      }
      foreach load $loads($centre) {
        lassign $load x current
        if {$x < $piece_left || $x > $piece_right} {
          continue
        }
        set index 0
        foreach gap $gaps {
          lassign $gap from to west_fed east_fed west east
          if {$x >= $from && $x <= $to} {
            if {$west_fed && $east_fed} {
              set share [expr {double($to - $x) / ($to - $from)}]
              lset gaps $index 4 [expr {$west + $current * $share}]
              lset gaps $index 5 [expr {$east + $current * (1.0 - $share)}]
            } elseif {$west_fed} {
              lset gaps $index 4 [expr {$west + $current}]
            } else {
              lset gaps $index 5 [expr {$east + $current}]
            }
            break
          }
          incr index
        }
      }
      foreach gap $gaps {
        lassign $gap from to west_fed east_fed west east
        set sides [expr {$west_fed && $east_fed ? "both sides" : "one side"}]
        foreach current [list $west $east] edge [list $from $to] {
          set ratio [expr {$current / [ord::dbu_to_microns $width] / $current_limit(Metal1)}]
          if {$current > 0.0} {
            puts $output [format "%.2f, %.2f, %.2f, %.2f, %s, %.4e, %.4f" [ord::dbu_to_microns $edge] [ord::dbu_to_microns $centre] \
              [ord::dbu_to_microns $from] [ord::dbu_to_microns $to] [expr {$west_fed && $east_fed ? 2 : 1}] $current $ratio]
          }
          if {$ratio > [lindex $worst 0]} {
            set worst [list $ratio [format "%.2f %.2f" [ord::dbu_to_microns $edge] [ord::dbu_to_microns $centre]] \
              [format "rail from %.2f to %.2f, fed from %s" [ord::dbu_to_microns $from] [ord::dbu_to_microns $to] $sides]]
          }
        }
      }
    }
  }
  close $output
  return $worst
}
