set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the standard-cell Liberty that sign-off times with, the flow platform\'s copy
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set partition_master sfe_port
set sram_lead 0.9
set boundary_skew 0.3
set failures 0
set checked 0

proc result {item passed text} {
  global failures checked
  incr checked
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

proc figure {item text} {
  puts [format "     %-22s %s" $item $text]
}

proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {name pins} {
  set values [lmap pin $pins {latency $pin}]
  figure $name [format "%d pins, latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  return [mean $values]
}

proc master_of {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getMaster]
}

# register clock pins of a clock, clock gates and blocks left out
proc registers_of {clock} {
  return [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [master_of $pin]
    expr {[$master isBlock] || [string match *lgcp* [$master getName]] ? [continue] : $pin}
  }]
}

# the view's clock tree delay, at its smallest input slew
proc insertion_delay {file} {
  set source [open $file]
  set text [read $source]
  close $source
  set start [string first max_clock_tree_path $text]
  if {$start < 0 || ![regexp {values\("([0-9.]+)} [string range $text $start end] -> value]} {
    error "$file gives no max_clock_tree_path"
  }
  return $value
}

# Clock figures that sign-off does not measure across the hierarchy: the spread of each level's
# register clocks, the SRAMs' early clock in the partition, the partitions' registers against
# the top's across their boundary, and the utilization of each level. One corner a session, on
# the routed layout with its extracted wires.
if {[catch {
  foreach file [list $::cell_lib/sg13g2_stdcell_$::env(CHECK_CELL_CORNER).lib \
                     $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$::env(CHECK_SRAM_CORNER).lib] {
    read_liberty $file
  }
  if {$level eq "hekat_sfe"} {
    read_liberty $::env(CHECK_VIEWS)/${partition_master}_$corner.lib
  }
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  puts "$level at the $corner corner"

  set clock [get_clocks clk]
  set core_mean [spread "clk registers" [registers_of $clock]]
  report_clock_skew -clock clk -digits 3

  if {$level eq $partition_master} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]
      set clock_pins [get_pins -of_objects [get_cells $name] -filter "is_clock"]
      set data_pins [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        expr {[get_property $pin is_clock] ? [continue] : $pin}
      }]
      set registers [get_pins -quiet [get_fanin -to $data_pins -startpoints_only] -filter "is_clock"]
      set lead [expr {[mean [lmap pin $registers {latency $pin}]] - [mean [lmap pin $clock_pins {latency $pin}]]}]
      set text [format "clock %.3f ns ahead of its %d input registers" $lead [llength $registers]]
      if {$corner eq "slow"} {
        result "sram lead" [expr {$lead >= $sram_lead}] "$name $text, at least $sram_lead ns"
      } else {
        figure "sram lead" "$name $text"
      }
    }
  } else {
    set insertion [insertion_delay $::env(CHECK_VIEWS)/${partition_master}_$corner.lib]
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master"] -filter "is_clock"]
    set pin_mean [spread "partition clk pins" $pins]
    set skew [expr {$core_mean - $pin_mean - $insertion}]
    figure "partition insertion" [format "%.3f ns in the view" $insertion]
    result "boundary skew" [expr {abs($skew) <= $boundary_skew}] [format "top registers %.3f ns, partition registers %.3f + %.3f = %.3f ns, difference %.3f ns, at most %.1f ns" \
      $core_mean $pin_mean $insertion [expr {$pin_mean + $insertion}] $skew $boundary_skew]
    spread "reg_clk registers" [registers_of [get_clocks reg_clk]]
  }

  # utilization, the fill left out
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [ord::dbu_to_microns [[$row getBBox] dx]] * [ord::dbu_to_microns [[$row getBBox] dy]]}]
  }
  figure utilization [format "%.1f%% of the core with the blocks, standard cells %.1f%% of their rows" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / $row_area}]]
} message]} {
  puts "FAIL the check could not run: $message"
  exit 2
}
puts "$level $corner: $checked checks, $failures failed"
exit [expr {$failures > 0}]
