source flow/setup.tcl
read_db $place_dir/6_global.odb
set block [ord::get_db_block]

# chains of each level by clock port, in the order of their scan ports after the partitions'
set chain_plan [dict get {
  sfe_port {clk 4}
  hekat_sfe {clk 3 reg_clk 1}
} $level]

# clock port and inversion of a clock net, traced back through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_cache
  if {[info exists clock_cache($net)]} {
    return $clock_cache($net)
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set source [list [[lindex $bterms 0] getName] 0]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set cell [[[$driver getInst] getMaster] getName]
    switch -regexp -- $cell {
      {^sg13g2_(buf|dlygate)} { set input A ; set inversion 0 }
      {^sg13g2_inv_} { set input A ; set inversion 1 }
      {^sg13g2_s?lgcp_} { set input CLK ; set inversion 0 }
      default { error "clock net [$net getName] is driven by $cell [[$driver getInst] getName]" }
    }
    lassign [clock_source [[[$driver getInst] findITerm $input] getNet]] port inverted
    set source [list $port [expr {$inverted ^ $inversion}]]
  }
  set clock_cache($net) $source
  return $source
}

# first stages of sfe_sync and sfe_reset_sync, by register or output net name
proc first_stage {inst} {
  set pattern {(^|[./])(stage1(_reg)?(\[[0-9]+\])?|stages(_reg)?\[0\])$}
  set q_net [[$inst findITerm Q] getNet]
  return [expr {[regexp $pattern [$inst getName]] || ($q_net ne "NULL" && [regexp $pattern [$q_net getName]])}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a serpentine through rows of 20 um, north to south or south to north
proc serpentine {insts direction} {
  set bin [um 20]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $bin}]
    if {$direction eq "down"} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# chains of one clock: stripes of equal count from west to east, each down its west half and
# back up its east half, so that a chain starts and ends at the north edge
proc order_chains {insts count} {
  set by_x [lmap item [lsort -integer -index 0 [lmap inst $insts {list [lindex [location $inst] 0] $inst}]] {lindex $item 1}]
  set total [llength $by_x]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set stripe [lrange $by_x [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    lappend chains [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] down] \
                           [serpentine [lrange $stripe $half end] up]]
  }
  return $chains
}

# falling-edge registers lead their chain, so a chain never passes from a rising to a falling
# edge and needs no lockup latch; a chain never ends on a synchronizer's first stage
proc finish_chain {chain} {
  global inverted_clock
  set falling {}
  set rising {}
  foreach inst $chain {
    if {$inverted_clock($inst)} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set chain [concat $falling $rising]
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $chain $i]]} {
      return [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }
  }
  error "chain of [llength $chain] registers holds only synchronizer first stages"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc drive_port {port_name net} {
  global released_nets
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne $net} {
    $bterm disconnect
    $bterm connect $net
    lappend released_nets $old
  }
}

# registers by clock
set released_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
  lappend registers($port) $inst
  set inverted_clock($inst) $inverted
}
foreach port [array names registers] {
  if {![dict exists $chain_plan $port]} {
    error "[llength $registers($port)] registers on $port, which has no chain"
  }
}

# the partitions' chains come first on the top's scan ports
set report [open $place_dir/scan_chains.txt w]
set chain_index 0
foreach partition [instances_of $partition_master] {
  set bits [llength [lsearch -all [lmap mterm [[$partition getMaster] getMTerms] {$mterm getName}] {scan_in*}]]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set iterm [$partition findITerm "scan_in\[$bit\]"]
    set scan_in [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    if {[$iterm getNet] ne $scan_in} {
      $iterm disconnect
      $iterm connect $scan_in
    }
    drive_port "scan_out\[$chain_index\]" [output_net $partition "scan_out\[$bit\]"]
    puts $report "chain $chain_index partition [$partition getName] scan_in\[$bit\] scan_out\[$bit\]"
    incr chain_index
  }
}

# the level's own chains
set stitched 0
foreach {port count} $chain_plan {
  foreach chain [order_chains $registers($port) $count] {
    set chain [finish_chain $chain]
    set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    foreach inst $chain {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set previous [output_net $inst Q]
    }
    drive_port "scan_out\[$chain_index\]" $previous
    incr stitched [llength $chain]
    set falling [llength [lsearch -all [lmap inst $chain {set inverted_clock($inst)}] 1]]
    puts $report "chain $chain_index clock $port registers [llength $chain] falling $falling first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    incr chain_index
  }
}
close $report
set scan_outputs [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
if {$chain_index != $scan_outputs} {
  error "$chain_index chains for $scan_outputs scan outputs"
}
puts "registers stitched: $stitched in $chain_index chains"

# tie cells that drove the scan outputs in the RTL
foreach net [lsort -unique $released_nets] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

write_db $place_dir/7_stitch.odb
exit
