source flow/plan.tcl
set level $::env(CHECK_LEVEL)
set failures 0
set checked 0

proc result {item passed text} {
  global failures checked
  incr checked
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.006}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc box {object} {
  set bbox [$object getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}]
}

# the signal layer limit of the specification
proc limit_layer {key} {
  global level
  set source [open signoff/$level.limits.toml]
  set text [read $source]
  close $source
  if {![regexp "\\n$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> layer]} {
    error "no $key in signoff/$level.limits.toml"
  }
  return $layer
}

set channel_limit 40.0

proc check_outline {} {
  global level partition_width partition_pitch partition_count target_utilization row_height
  set block [ord::get_db_block]
  set width [um [[$block getDieArea] xMax]]
  set height [um [[$block getDieArea] yMax]]
  set expected [expr {$level eq "hekat_sfe" ? $partition_count * $partition_pitch : $partition_width}]
  result outline [near $width $expected] [format "width %.2f um, the pitch gives %.2f um" $width $expected]
  set rows [expr {$height / $row_height}]
  result outline [near $rows [expr {round($rows)}]] [format "height %.2f um, %.2f rows" $height $rows]
  if {$level eq "hekat_sfe"} {
    lassign $::accepted_aspect_ratio aspect_low aspect_high
    result outline [expr {$width / $height >= $aspect_low - 0.005 && $width / $height <= $aspect_high + 0.005}] \
      [format "aspect ratio %.3f, accepted %.1f to %.1f" [expr {$width / $height}] $aspect_low $aspect_high]
  }
  set area_limit [limit_goal die_area_um2]
  result outline [expr {$width * $height <= $area_limit}] \
    [format "die area %.0f um2, at most %.0f um2" [expr {$width * $height}] $area_limit]

  # channels between the partitions and beside the outer ones
  if {$level eq "hekat_sfe"} {
    set edges [list 0.0]
    foreach partition [lsort -command compare_left [instances_of $::partition_master]] {
      lassign [box $partition] x0 y0 x1 y1
      lappend edges $x0 $x1
    }
    lappend edges $width
    set widest 0.0
    foreach {left right} $edges {
      set widest [expr {max($widest, $right - $left)}]
    }
    result outline [expr {[llength $edges] > 2 && $widest <= $::channel_limit}] \
      [format "%d partitions, widest channel or edge gap %.2f um, at most %.0f um" [expr {[llength $edges] / 2 - 1}] $widest $::channel_limit]
  }
}

proc compare_left {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# the limit of a goal in the level's locked limits
proc limit_goal {figure} {
  global level
  set source [open signoff/$level.limits.toml]
  set text [read $source]
  close $source
  if {![regexp "figure\\s*=\\s*\"$figure\"\\s*\\nmax\\s*=\\s*(\[0-9.\]+)" $text -> limit]} {
    error "no goal on $figure in signoff/$level.limits.toml"
  }
  return $limit
}

proc check_utilization {} {
  global level target_utilization
  set block [ord::get_db_block]
  set property [odb::dbDoubleProperty_find $block starting_utilization]
  if {$property eq "NULL"} {
    result utilization 0 "the floorplan recorded no starting utilization"
  } elseif {$level eq "sfe_port"} {
    set start [$property getValue]
    result utilization [expr {abs($start - $target_utilization) <= 0.005}] \
      [format "starting utilization %.1f%% of the outline, target %.0f%% within half a point" [expr {100 * $start}] [expr {100 * $target_utilization}]]
  } else {
    set start [$property getValue]
    result utilization [expr {$start <= $target_utilization + 0.001}] \
      [format "starting utilization %.1f%% of the north band, at most %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [box $row] x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set placed [expr {$cell_area / $row_area}]
  result utilization [expr {$placed <= 0.70}] [format "placed standard cells fill %.1f%% of their rows, at most 70%%" [expr {100 * $placed}]]
}

# keep-outs: the SRAMs with their halos in the partition; the channels, edges and halos of the
# partitions at the top
proc check_keepouts {} {
  global level sram_master partition_master sram_pin_halo sram_east_halo partition_halo row_height south_strip_rows
  set block [ord::get_db_block]
  set zones {}
  if {$level eq "sfe_port"} {
    foreach sram [instances_of $sram_master] {
      lassign [box $sram] x0 y0 x1 y1
      if {[$sram getOrient] eq "R0"} {
        set y0 [expr {$y0 - $sram_pin_halo}]
      } else {
        set y1 [expr {$y1 + $sram_pin_halo}]
      }
      lappend zones [list 0 $y0 [expr {$x1 + $sram_east_halo}] $y1]
    }
  } else {
    set width [lindex [die_box] 2]
    set partitions [instances_of $partition_master]
    set bottom [lindex [box [lindex $partitions 0]] 1]
    set top [lindex [box [lindex $partitions 0]] 3]
    lappend zones [list 0 [expr {$bottom - $partition_halo}] $width [expr {$top + $partition_halo}]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach zone $zones {
      if {[overlaps [box $inst] $zone]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  result keepouts [expr {[llength $intruders] == 0}] \
    "[llength $intruders] standard cells in [llength $zones] keep-out zones [lrange $intruders 0 4]"
  if {$level eq "hekat_sfe"} {
    set strip [expr {$south_strip_rows * $row_height}]
    set strays {}
    foreach inst [$block getInsts] {
      lassign [box $inst] x0 y0 x1 y1
      if {![[$inst getMaster] isBlock] && $y1 <= $strip} {
        set lane 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [serves_lane $net]} {
            set lane 1
          }
        }
        if {!$lane && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
          lappend strays [$inst getName]
        }
      }
    }
    result keepouts [expr {[llength $strays] == 0}] "[llength $strays] cells in the south strip that serve no lane port [lrange $strays 0 4]"
  }
}

proc serves_lane {net} {
  foreach bterm [$net getBTerms] {
    if {[string match lane* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match lane_* [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}

proc edge_of {bterm} {
  lassign [die_box] dx0 dy0 dx1 dy1
  set edges {}
  foreach bpin [$bterm getBPins] {
    lassign [box $bpin] x0 y0 x1 y1
    if {[near $y0 $dy0]} {
      lappend edges south
    } elseif {[near $y1 $dy1]} {
      lappend edges north
    } elseif {[near $x0 $dx0]} {
      lappend edges west
    } elseif {[near $x1 $dx1]} {
      lappend edges east
    } else {
      lappend edges inside
    }
  }
  return [lsort -unique $edges]
}

proc check_pins {} {
  global level partition_master
  set block [ord::get_db_block]
  set misplaced {}
  set count 0
  set die [die_box]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set edge [edge_of $bterm]
    if {$level eq "sfe_port"} {
      set expected [expr {[string match lane_* $name] ? "south" : "north"}]
    } elseif {[regexp {^lane([0-9])_} $name -> port]} {
      set expected south
      lassign [box [lindex [instances_of $partition_master] $port]] px0 py0 px1 py1
      lassign [box [lindex [$bterm getBPins] 0]] x0 y0 x1 y1
      if {$x0 < $px0 || $x1 > $px1} {
        set expected "south under u_port$port"
      }
    } elseif {[string match mm_bus_in* $name]} {
      set expected west
    } elseif {[string match mm_bus_out* $name]} {
      set expected east
    } else {
      set expected north
    }
    if {$edge ne $expected} {
      lappend misplaced "$name ($edge, not $expected)"
    }
  }
  result pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $count signal pins off their edge [lrange $misplaced 0 3]"
  if {$level eq "hekat_sfe"} {
    set width [lindex $die 2]
    set off {}
    foreach name {clk rst_n reg_clk reg_rst_n} {
      lassign [box [lindex [[$block findBTerm $name] getBPins] 0]] x0 y0 x1 y1
      if {abs(($x0 + $x1) / 2 - $width / 2) > 60.01} {
        lappend off $name
      }
    }
    result pins [expr {[llength $off] == 0}] "clocks and resets within 60 um of the north edge's centre [join $off]"
  }
}

# SRAM column against the west edge, retry N, receive even FS, receive odd N, transmit FS, each
# pair back to back one gap apart; at the top the partitions in orientation N on the slot pitch
proc check_macros {} {
  global level sram_master partition_master partition_pitch channel_width south_strip_rows row_height
  set block [ord::get_db_block]
  if {$level eq "sfe_port"} {
    set core_left [um [[$block getCoreArea] xMin]]
    set column {*sram_retry* R0 *sram_rx_even* MX *sram_rx_odd* R0 *sram_tx* MX}
    set previous_top -1
    set order {}
    foreach {pattern orientation} $column {
      set found [lsearch -all -inline -glob [lmap inst [instances_of $sram_master] {$inst getName}] $pattern]
      if {[llength $found] != 1} {
        result macros 0 "[llength $found] SRAMs named $pattern"
        continue
      }
      set sram [$block findInst [lindex $found 0]]
      lassign [box $sram] x0 y0 x1 y1
      result macros [expr {[$sram getOrient] eq $orientation && [near $x0 $core_left] && $y0 > $previous_top - 0.001}] \
        [format "%s %s at %.2f %.2f, expected %s against the west edge above the one before" \
          [$sram getName] [$sram getOrient] $x0 $y0 $orientation]
      lappend order $y0 $y1
      set previous_top $y1
    }
    if {[llength $order] == 8} {
      result macros [expr {[near [expr {[lindex $order 2] - [lindex $order 1]}] $::sram_pair_gap]
                           && [near [expr {[lindex $order 6] - [lindex $order 5]}] $::sram_pair_gap]}] \
        [format "retry and first receive SRAM back to back, second receive and transmit SRAM back to back, %.2f um apart" \
          $::sram_pair_gap]
    }
  } else {
    set index 0
    foreach partition [instances_of $partition_master] {
      lassign [box $partition] x0 y0 x1 y1
      set x [expr {$channel_width / 2 + $index * $partition_pitch}]
      result macros [expr {[$partition getOrient] eq "R0" && [near $x0 $x] && [near $y0 [expr {$south_strip_rows * $row_height}]]}] \
        [format "%s %s at %.2f %.2f, expected R0 at %.2f %.2f" [$partition getName] [$partition getOrient] $x0 $y0 \
          $x [expr {$south_strip_rows * $row_height}]]
      incr index
    }
  }
}

# TopMetal1 supply straps in their slot positions
proc check_slots {} {
  global level slot_pitch channel_width partition_vdd_offset partition_vss_offset top_vdd_offset top_vss_offset
  global partition_strap_width top_strap_width
  set block [ord::get_db_block]
  set shift [expr {$level eq "sfe_port" ? $channel_width / 2 : 0.0}]
  set width [expr {$level eq "sfe_port" ? $partition_strap_width : $top_strap_width}]
  set wrong {}
  set count 0
  foreach net {VDD VSS} {
    set offset [expr {$level eq "sfe_port" ? [set partition_[string tolower $net]_offset] : [set top_[string tolower $net]_offset]}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1" || ![near [um [$wire getDX]] $width]} {
          continue
        }
        incr count
        set position [expr {fmod([um [$wire xMin]] + $shift - $offset + 10 * $slot_pitch, $slot_pitch)}]
        if {![near $position 0] && ![near $position $slot_pitch]} {
          lappend wrong "$net at [um [$wire xMin]]"
        }
      }
    }
  }
  result slots [expr {$count > 0 && [llength $wrong] == 0}] "$count TopMetal1 straps of $width um, [llength $wrong] off their slot position [lrange $wrong 0 3]"
}

# scan chains traced from each scan input through the scan data pins to a scan output
proc driver_inst {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set source [driver_inst $net]
    if {$source eq "NULL"} {
      return [list none 0]
    }
    set cell [[$source getMaster] getName]
    if {[regexp {^sg13g2_inv_} $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $cell]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return [list none 0]
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $inverted]
}

proc first_stage {inst} {
  set pattern {(^|[./])(stage1(_reg)?(\[[0-9]+\])?|stages(_reg)?\[0\])$}
  set q_net [[$inst findITerm Q] getNet]
  return [expr {[regexp $pattern [$inst getName]] || ($q_net ne "NULL" && [regexp $pattern [$q_net getName]])}]
}

# next element of a chain behind a net: a scan data pin, a partition's scan input or a scan
# output port, through buffers and pairs of inverters
proc chain_loads {net {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set cell [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list partition [list $inst $pin] $inverted]
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)_} $cell]} {
      set output NULL
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set output [$term getNet]
        }
      }
      if {$output ne "NULL"} {
        set found [concat $found [chain_loads $output [expr {[string match sg13g2_inv_* $cell] ? !$inverted : $inverted}]]]
      }
    }
  }
  return $found
}

proc check_chains {} {
  global level
  set block [ord::get_db_block]
  set plan [dict get {sfe_port {clk 4} hekat_sfe {clk 3 reg_clk 1}} $level]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]]} {
      incr scan_flops
    } elseif {[regexp {^sg13g2_dfrbpq?_} [[$inst getMaster] getName]]} {
      result chains 0 "[$inst getName] is a flip-flop without scan"
    }
  }
  set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
  set visited 0
  set own [dict create]
  for {set chain 0} {$chain < $ports} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    set falling_then_rising 0
    set previous_edge ""
    set end ""
    while {$end eq ""} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        set end "a fork or break with [llength $loads] chain loads after $length registers"
        break
      }
      lassign [lindex $loads 0] kind object inverted
      if {$inverted} {
        set end "an odd number of inverters"
      } elseif {$kind eq "port"} {
        set end $object
      } elseif {$kind eq "partition"} {
        lassign $object partition pin
        lappend clocks partition
        set net [[$partition findITerm [string map {scan_in scan_out} $pin]] getNet]
        set last partition
        if {$net eq "NULL"} {
          set end "an unconnected partition scan output"
        }
      } else {
        incr length
        lassign [clock_of $object] clock edge
        lappend clocks $clock
        if {$previous_edge eq "1" && $edge == 0} {
          set falling_then_rising 1
        }
        set previous_edge $edge
        set last $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
          set end "an unconnected Q pin"
        }
      }
    }
    incr visited $length
    set clocks [lsort -unique $clocks]
    set passed [expr {$end eq "scan_out\[$chain\]" && [llength $clocks] == 1 && !$falling_then_rising
                      && ($last eq "partition" || ($last ne "" && ![first_stage $last]))}]
    result chains $passed [format "chain %d: %d registers on %s, ends at %s%s%s" $chain $length [join $clocks /] $end \
      [expr {$falling_then_rising ? ", passes from a falling to a rising edge" : ""}] \
      [expr {$last ne "" && $last ne "partition" && [first_stage $last] ? ", last on a synchronizer's first stage" : ""}]]
    if {[lindex $clocks 0] ne "partition"} {
      dict incr own [lindex $clocks 0]
    }
  }
  result chains [expr {$own eq $plan}] "own chains by clock: $own, planned: $plan"
  result chains [expr {$visited == $scan_flops}] "$visited of $scan_flops scan flip-flops in the chains"
}

proc check_layers {} {
  global level port_signal_layers top_signal_layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set planned [lindex [split [expr {$level eq "sfe_port" ? $port_signal_layers : $top_signal_layers}] -] 1]
  set limit [limit_layer top_layer]
  set supply [limit_layer top_supply_layer]
  set highest [$block getMaxRoutingLayer]
  set highest_name [expr {$highest > 0 ? [[$tech findRoutingLayer $highest] getName] : "unset"}]
  result layers [expr {$planned eq $limit && $highest_name eq $limit}] \
    "signal routing up to $highest_name, the flow's setting $planned, the specification's $limit"
  set limit_level [[$tech findLayer $limit] getRoutingLevel]
  set high_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [$pin_box getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {[$layer getName] ne $supply} {
            lappend high_pins "[$bterm getName] on [$layer getName]"
          }
        } elseif {[$layer getRoutingLevel] > $limit_level} {
          lappend high_pins "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  result layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins off their layers (signals up to $limit, supplies on $supply) [lrange [lsort -unique $high_pins] 0 3]"
}

if {[catch {
  read_db $::env(CHECK_DB)
  check_outline
  check_utilization
  check_keepouts
  check_pins
  check_macros
  check_slots
  check_chains
  check_layers
} message]} {
  puts "FAIL the check could not run: $message"
  exit 2
}
puts "$level: $checked checks, $failures failed"
exit [expr {$failures > 0}]
