source flow/plan.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the standard-cell Liberty that sign-off times with, the flow platform\'s copy
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set level $::env(CHECK_LEVEL)
set view $::env(CHECK_VIEW)
set side [expr {[info exists ::env(CHECK_SIDE)] ? $::env(CHECK_SIDE) : ""}]
set partition sfe_port
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set verdicts {}

proc verdict {item passed text} {
  lappend ::verdicts [list $item $passed $text]
}

proc figure {item text} {
  puts [format "     %-22s %s" $item $text]
}

proc need_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      error "$file is missing"
    }
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# the libraries of the corner, with the partition's view at the top
proc read_libraries {} {
  global kit level partition sram
  set files [list $::cell_lib/sg13g2_stdcell_$::env(CHECK_CELL_CORNER).lib \
    $kit/sg13g2_sram/lib/${sram}_$::env(CHECK_SRAM_CORNER).lib]
  if {$level ne $partition} {
    lappend files $::env(CHECK_PORT_VIEWS)/${partition}_$::env(CHECK_CORNER).lib
  }
  need_files $files
  foreach file $files {
    read_liberty $file
  }
}

proc link_top {name} {
  link_design $name
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $name} {
    error "$name does not link"
  }
}

proc read_netlist {} {
  global level
  need_files [list $::env(CHECK_NETLIST)]
  read_verilog $::env(CHECK_NETLIST)
  link_top $level
}

# The ports of the level from its netlist, as {direction name msb lsb}; the views are read into a
# wrapper with the same ports.
proc netlist_ports {} {
  set source [open $::env(CHECK_NETLIST)]
  set ports {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(wire|assign|sg13g2_|RM_)} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    }
  }
  close $source
  if {[llength $ports] == 0} {
    error "$::env(CHECK_NETLIST) declares no ports"
  }
  return $ports
}

proc read_wrapper {} {
  global level
  set declarations {}
  set connections {}
  foreach port [netlist_ports] {
    lassign $port direction name msb lsb
    set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set file $::env(CHECK_WORK)/${level}_wrapper.v
  set output [open $file w]
  puts $output "module view_wrapper ([join [lmap port [netlist_ports] {lindex $port 1}] {, }]);"
  puts $output [join $declarations \n]
  puts $output "  $level u_view (\n[join $connections ,\n]\n  );"
  puts $output "endmodule"
  close $output
  read_verilog $file
  link_top view_wrapper
}

# Port timing with plain constraints, the same for the view and for the level timed flat: every
# clock at its port with one period, so that all clocks relate alike, every data port at delay 0
# from each clock, and the derates, which a level above applies to the view's arcs too. Test mode
# is held low and scan enable left out, as when the views are written. The top's reset pins have
# no hold check in its constraints, so its views have none either.
set clocks {clk reg_clk}
set left_out {scan_en test_mode}

proc port_constraints {} {
  global clocks left_out level partition
  set clocked {}
  foreach name $clocks {
    if {[llength [get_ports -quiet $name]]} {
      create_clock -name $name -period 8.0 [get_ports $name]
      lappend clocked $name
    }
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports test_mode]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocked || $name in $left_out || $name in {VDD VSS}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  foreach clock $clocked {
    set_input_delay 0.0 -clock $clock -add_delay $inputs
    set_output_delay 0.0 -clock $clock -add_delay $outputs
  }
  set_load 0.010 $outputs
  if {$level ne $partition} {
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
  }
  return [list $inputs $outputs]
}

# worst setup and hold slack from each input and to each output; "none" where no path is timed
proc port_slacks {inputs outputs} {
  set slacks {}
  foreach {direction ports} [list from $inputs to $outputs] {
    foreach port $ports {
      foreach delay {max min} {
        set ends [find_timing_paths -$direction $port -path_delay $delay -sort_by_slack]
        set slack none
        if {[llength $ends]} {
          set value [get_property [lindex $ends 0] slack]
          if {$value ne "INF" && abs($value) < 1e6} {
            set slack [format %.4f $value]
          }
        }
        dict set slacks "[get_full_name $port] $delay" $slack
      }
    }
  }
  return $slacks
}

proc write_figures {figures} {
  set output [open $::env(CHECK_FIGURES) w]
  dict for {key value} $figures {
    puts $output "$key $value"
  }
  close $output
}

proc read_figures {} {
  need_files [list $::env(CHECK_FIGURES)]
  set source [open $::env(CHECK_FIGURES)]
  set figures {}
  foreach line [split [string trim [read $source]] \n] {
    if {![regexp {^(.+) (\S+)$} $line -> key value]} {
      error "unreadable line in $::env(CHECK_FIGURES): $line"
    }
    dict set figures $key $value
  }
  close $source
  return $figures
}

# the timing view against the level's own netlist and wires, port by port
proc check_liberty {} {
  global side level
  set_thread_count $::env(CHECK_THREADS)
  read_libraries
  if {$side eq "flat"} {
    file delete $::env(CHECK_FIGURES)
    read_netlist
    need_files [list $::env(CHECK_SPEF)]
    read_spef $::env(CHECK_SPEF)
    lassign [port_constraints] inputs outputs
    read_spef $::env(CHECK_SPEF)
    set slacks [port_slacks $inputs $outputs]
    write_figures $slacks
    verdict "flat timing" [expr {[dict size $slacks] > 0}] \
      "[llength $inputs] inputs and [llength $outputs] outputs timed on [file tail $::env(CHECK_SPEF)]"
    return
  }

  need_files [list $::env(CHECK_LIBERTY)]
  read_liberty $::env(CHECK_LIBERTY)
  read_wrapper
  lassign [port_constraints] inputs outputs
  set model [port_slacks $inputs $outputs]
  set flat [read_figures]
  set tolerance_ns [expr {$::env(CHECK_TOLERANCE_PS) / 1000.0}]

  set unmatched {}
  set differences {}
  dict for {key value} $flat {
    if {![dict exists $model $key]} {
      lappend unmatched "$key not in the view"
      continue
    }
    set other [dict get $model $key]
    if {($value eq "none") != ($other eq "none")} {
      lappend unmatched "$key flat $value, view $other"
    } elseif {$value ne "none"} {
      lappend differences [list [expr {$other - $value}] $key $value $other]
    }
  }
  foreach key [dict keys $model] {
    if {![dict exists $flat $key]} {
      lappend unmatched "$key only in the view"
    }
  }
  verdict "ports" [expr {[llength $unmatched] == 0}] \
    "[llength $differences] port checks timed on both sides, [llength $unmatched] on one side only[expr {[llength $unmatched] ? ": [join [lrange $unmatched 0 4] {; }]" : ""}]"

  foreach {delay item} {max setup min hold} {
    set selected [lmap entry $differences {expr {[lindex [lindex $entry 1] end] eq $delay ? $entry : [continue]}}]
    if {[llength $selected] == 0} {
      verdict $item 0 "no port check on both sides"
      continue
    }
    set ranked [lsort -decreasing -command {apply {{a b} {
      set x [expr {abs([lindex $a 0])}]
      set y [expr {abs([lindex $b 0])}]
      expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}
    }}} $selected]
    foreach entry [lrange $ranked 0 4] {
      lassign $entry difference key value other
      figure "$item difference" [format "%+.1f ps at %s (flat %.4f ns, view %.4f ns)" [expr {$difference * 1000}] [lindex $key 0] $value $other]
    }
    set worst [lindex $ranked 0]
    set over [llength [lmap entry $selected {expr {abs([lindex $entry 0]) > $tolerance_ns ? $entry : [continue]}}]]
    set sum 0.0
    foreach entry $selected {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    verdict $item [expr {$over == 0}] [format "%d of %d ports beyond %s ps; largest %+.1f ps at %s, mean %+.1f ps" \
      $over [llength $selected] $::env(CHECK_TOLERANCE_PS) [expr {[lindex $worst 0] * 1000}] [lindex [lindex $worst 1] 0] \
      [expr {1000 * $sum / [llength $selected]}]]
  }
}

# the abstract in the placer: read with the kit's LEF, linked to the level's ports, and placed
# in a small floorplan of its own
proc check_lef {} {
  global kit level partition tap_shares tap_pair_distance south_strip_rows row_height port_signal_layers top_signal_layers
  need_files [list $::env(CHECK_LEF) $::env(CHECK_DEF)]
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $::env(CHECK_LEF)
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "$::env(CHECK_LEF) has no macro $level"
  }

  # outline against the layout's
  set source [open $::env(CHECK_DEF)]
  while {[gets $source line] >= 0 && ![regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_x die_y]} {}
  close $source
  if {![info exists die_x]} {
    error "$::env(CHECK_DEF) has no die area from the origin"
  }
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set die_width [expr {$die_x / 1000.0}]
  set die_height [expr {$die_y / 1000.0}]
  verdict outline [expr {[$master isBlock] && abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "%s %s, %.2f by %.2f um; layout %.2f by %.2f um" [$master getType] $level $width $height $die_width $die_height]

  # every port bit of the netlist a pin with a shape on the edge
  set wanted {}
  foreach port [netlist_ports] {
    lassign $port direction name msb lsb
    if {$msb eq ""} {
      lappend wanted $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend wanted "$name\[$bit\]"
      }
    }
  }
  set missing {}
  set inside {}
  foreach name $wanted {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [llength [$mterm getMPins]] == 0} {
      lappend missing $name
      continue
    }
    set on_edge 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$master getWidth] || [$box yMax] >= [$master getHeight]} {
          set on_edge 1
        }
      }
    }
    if {!$on_edge} {
      lappend inside $name
    }
  }
  set extra {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni $wanted} {
      lappend extra [$mterm getName]
    }
  }
  verdict pins [expr {[llength $missing] + [llength $inside] + [llength $extra] == 0}] \
    [format "%d of %d port bits with a pin; missing %d%s, off the edge %d%s, not in the netlist %d%s" \
      [expr {[llength $wanted] - [llength $missing]}] [llength $wanted] \
      [llength $missing] [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}] \
      [llength $inside] [expr {[llength $inside] ? " ([join [lrange $inside 0 4] {, }])" : ""}] \
      [llength $extra] [expr {[llength $extra] ? " ([join [lrange $extra 0 4] {, }])" : ""}]]

  # supply pins: the top's are the taps on the south edge, the partition's its TopMetal1 straps
  set shapes {}
  foreach {net type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
      verdict "supply $net" 0 "no $type pin $net"
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
    dict set shapes $net $boxes
  }
  if {$level eq $partition} {
    foreach net [dict keys $shapes] {
      set straps [lmap box [dict get $shapes $net] {
        lassign $box layer x0 y0 x1 y1
        expr {$layer eq "TopMetal1" && $y0 <= 0 && $y1 >= $height ? $box : [continue]}
      }]
      verdict "supply $net" [expr {[llength $straps] > 0}] "[llength $straps] TopMetal1 straps over the full height"
    }
  } elseif {[dict size $shapes] == 2} {
    set strip [expr {$south_strip_rows * $row_height}]
    set faults {}
    set centres {}
    foreach net {VDD VSS} {
      set boxes [lsort -real -index 1 [dict get $shapes $net]]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne "TopMetal2" || $y1 > $strip} {
          lappend faults [format "%s %s at %.2f %.2f" $net $layer $x0 $y0]
        }
      }
      dict set centres $net [lmap box $boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]
    }
    set vdd [dict get $centres VDD]
    set vss [dict get $centres VSS]
    if {[llength $vdd] != [llength $tap_shares] || [llength $vss] != [llength $tap_shares]} {
      lappend faults "[llength $vdd] VDD and [llength $vss] VSS taps, [llength $tap_shares] of each planned"
    } else {
      foreach share $tap_shares x_vdd $vdd x_vss $vss {
        set centre [expr {$share * $width}]
        if {abs(($x_vdd + $x_vss) / 2 - $centre) > 1.0 || abs($x_vss - $x_vdd - $tap_pair_distance) > 1.0} {
          lappend faults [format "pair at %.2f and %.2f um, planned about %.2f um" $x_vdd $x_vss $centre]
        }
      }
    }
    verdict "supply taps" [expr {[llength $faults] == 0}] \
      [format "VDD at %s, VSS at %s um on TopMetal2 in the south strip (%.2f um)%s" [join [lmap x $vdd {format %.2f $x}] {, }] \
        [join [lmap x $vss {format %.2f $x}] {, }] $strip [expr {[llength $faults] ? "; [join $faults {; }]" : ""}]]
  }

  # obstructions on every routing layer up to the level's top signal layer
  set signal_top [lindex [split [expr {$level eq $partition ? $port_signal_layers : $top_signal_layers}] -] end]
  set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  set open {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] ni $obstructed} {
      lappend open [$layer getName]
    }
    if {[$layer getName] eq $signal_top} {
      break
    }
  }
  verdict obstructions [expr {[llength $open] == 0}] "on [join $obstructed {, }][expr {[llength $open] ? "; open up to $signal_top: [join $open {, }]" : ""}]"

  # placed in a floorplan 20 um larger on each side, linked to a wrapper with the level's ports
  read_wrapper
  set margin 20.0
  initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]] -site CoreSite
  set block [ord::get_db_block]
  set instance [$block findInst u_view]
  $instance setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
  $instance setPlacementStatus FIRM
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set connected 0
  set loose {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend loose [[$iterm getMTerm] getName]
    } else {
      incr connected
    }
  }
  set box [$instance getBBox]
  verdict placement [expr {[llength $loose] == 0 && [$instance isPlaced] && [um [$box xMin]] == $margin && [um [$box yMin]] == $margin}] \
    [format "placed at %.2f %.2f um, %d pins on nets, %d loose%s" [um [$box xMin]] [um [$box yMin]] $connected [llength $loose] \
      [expr {[llength $loose] ? " ([join [lrange $loose 0 4] {, }])" : ""}]]
}

# figures of a mode's timing on the final netlist and wires
proc timing_figures {} {
  set figures {}
  dict set figures endpoints [sta::endpoint_count]
  with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
  set unconstrained 0
  set names {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
      set unconstrained $count
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      lappend names $name
    } elseif {$line ne ""} {
      error "unexpected line from check_setup: $line"
    }
  }
  if {[llength $names] != $unconstrained} {
    error "check_setup listed [llength $names] unconstrained endpoints against its count of $unconstrained"
  }
  foreach name [lrange $names 0 4] {
    figure unconstrained $name
  }
  dict set figures unconstrained $unconstrained
  foreach {side delay} {setup max hold min} {
    dict set figures "$side worst" [format %.4f [worst_slack -$delay]]
    dict set figures "$side total" [format %.4f [total_negative_slack -$delay]]
    dict set figures "$side failing" [sta::endpoint_violation_count $delay]
  }
  return $figures
}

# the standalone constraints against the mode's own, read with sign-off's helper
proc check_sdc {} {
  global side
  set_thread_count $::env(CHECK_THREADS)
  need_files [list $::env(CHECK_SDC) $::env(CHECK_SPEF)]
  if {$side eq "original"} {
    file delete $::env(CHECK_FIGURES)
  }
  read_libraries
  read_netlist
  if {$side eq "standalone"} {
    set source [open $::env(CHECK_SDC)]
    set text [read $source]
    close $source
    set sourced [regexp -all -line {^\s*(source|include)\s} $text]
    set named [regexp -all {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]
    verdict "standalone" [expr {$sourced + $named == 0}] "$sourced lines that read other files, $named that name sign-off's helper"
  }
  set ::clock_tree_built 1
  foreach pass {1 2} {
    read_spef $::env(CHECK_SPEF)
    if {$pass == 1} {
      read_sdc $::env(CHECK_SDC)
      set_propagated_clock [all_clocks]
    }
  }
  set figures [timing_figures]
  if {$side eq "original"} {
    write_figures $figures
    verdict "original" [expr {[dict get $figures endpoints] > 0}] \
      "[dict get $figures endpoints] endpoints, [dict get $figures unconstrained] unconstrained"
    return
  }

  set helper [expr {[llength [info commands ::at_mean_arrival]] + [namespace exists ::clock_arrival]}]
  verdict "helper" [expr {$helper == 0}] "sign-off's helper [expr {$helper ? "was" : "was not"}] loaded"
  set original [read_figures]
  foreach key {endpoints unconstrained "setup failing" "hold failing"} {
    verdict $key [expr {[dict get $figures $key] == [dict get $original $key]}] \
      "[dict get $figures $key] standalone, [dict get $original $key] with the mode's constraints"
  }
  set tolerance_ns [expr {$::env(CHECK_TOLERANCE_PS) / 1000.0}]
  foreach key {"setup worst" "setup total" "hold worst" "hold total"} {
    set difference [expr {[dict get $figures $key] - [dict get $original $key]}]
    verdict $key [expr {abs($difference) <= $tolerance_ns}] \
      [format "%.4f ns standalone, %.4f ns with the mode's constraints, %s ps allowed" [dict get $figures $key] \
        [dict get $original $key] $::env(CHECK_TOLERANCE_PS)]
  }
}

if {[catch {
  switch $view {
    liberty {check_liberty}
    lef {check_lef}
    sdc {check_sdc}
    default {error "no view $view"}
  }
} message]} {
  verdict run 0 "the check could not run: $message"
}

puts ""
set failures 0
foreach item $verdicts {
  lassign $item name passed text
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  incr failures [expr {!$passed}]
}
puts "$level $view[expr {$side ne "" ? " $side" : ""}]: [llength $verdicts] checks, $failures failed"
exit [expr {$failures > 0}]
