source flow/setup.tcl
source flow/current_density.tcl
read_db $place_dir/8_placed.odb
load_timing
estimate_parasitics -placement
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $place_dir/reports
file mkdir $reports

# window of the workload run, in ns
set source [open $::env(FLOW_WINDOW)]
lassign [read $source] window_start window_end
close $source
set window [expr {$window_end - $window_start}]
set clock_period [get_property [get_clocks clk] period]

# toggle count and time at 1 of every net of the activity file below the scope, by its path
# with the hierarchy's separators as '/'
proc read_activity {file scope} {
  global saif_scale
  set nets [dict create]
  set path {}
  set in_net {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+1(\w+)\)} $line -> unit]} {
      set saif_scale [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend path [string map {\\ {}} $name]
      lappend in_net 0
    } elseif {$line eq "(NET"} {
      lset in_net end 1
    } elseif {$line eq ")" && [llength $in_net] > 0} {
      if {[lindex $in_net end]} {
        lset in_net end 0
      } else {
        set path [lrange $path 0 end-1]
        set in_net [lrange $in_net 0 end-1]
      }
    } elseif {[regexp {^\((\S+)\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)\)$} $line -> name high toggles]} {
      set here [join $path /]
      if {[string first $scope/ $here/] == 0} {
        set key [string range [join [list {*}$path [string map {\\ {}} $name]] /] [string length $scope/] end]
        dict set nets $key [list $toggles $high]
      }
    }
  }
  close $source
  return $nets
}

proc key_of {name} {
  return [string map {. / \\ {}} $name]
}

# Activity from the file: a register's output by the register's name (synthesis keeps it, with
# a suffix), an SRAM's or partition's pins and a clock gate's output by their own names, and
# the level's input ports. Everything else is propagated through the logic.
# A register's data pin takes the register's own activity, which a cycle-based run gives it
# exactly; propagated through the CRC trees' XORs, densities add up to many per cycle.
proc annotate {nets} {
  global block window clock_period saif_scale
  set annotated 0
  set missing 0
  set window_scaled [expr {$window / $saif_scale}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      continue
    }
    set is_register [regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$mterm getIoType] ne "OUTPUT"} {
        continue
      }
      if {$is_register} {
        set key [key_of $register]
      } else {
        set key [key_of [$inst getName]]/[$mterm getName]
      }
      if {![dict exists $nets $key]} {
        incr missing
        continue
      }
      lassign [dict get $nets $key] toggles high
      set pins [get_pins [$inst getName]/[$mterm getName]]
      if {$is_register && [$master findMTerm D] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/D]
      }
      set_power_activity -pins $pins \
        -activity [expr {$toggles * $clock_period / $window}] -duty [expr {min(1.0, $high / $window_scaled)}]
      incr annotated
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set key [key_of [$bterm getName]]
    if {![dict exists $nets $key]} {
      incr missing
      continue
    }
    lassign [dict get $nets $key] toggles high
    set port [get_ports [$bterm getName]]
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    set_power_activity -input_ports $port \
      -activity [expr {$toggles * $clock_period / $window}] -duty [expr {min(1.0, $high / $window_scaled)}]
    incr annotated
  }
  return [list $annotated $missing]
}

proc total_power {} {
  return [lindex [sta::design_power [sta::cmd_scene]] 3]
}

# The partition is judged with the activity of its busiest copy, and each copy's power is kept
# for the top's loads.
set scope $::env(FLOW_ACTIVITY_SCOPE)
set port_power {}
if {$level eq "sfe_port"} {
  foreach copy {u_port0 u_port1 u_port2 u_port3} {
    set nets($copy) [read_activity $::env(FLOW_ACTIVITY) $scope/$copy]
    set mapping($copy) [annotate $nets($copy)]
    dict set port_power $copy [total_power]
    puts [format "%s %.2f mW, %d pins from the file, %d outputs not in it" $copy \
      [expr {[dict get $port_power $copy] * 1e3}] {*}$mapping($copy)]
  }
  set busiest [lindex [lsort -real -decreasing -stride 2 -index 1 $port_power] 0]
  set mapping_used $mapping($busiest)
  annotate $nets($busiest)
  set activity_scope $scope/$busiest
  set output [open $::env(FLOW_PORT_POWER) w]
  dict for {copy watts} $port_power {
    puts $output "$copy $watts"
  }
  close $output
} else {
  set mapping_used [annotate [read_activity $::env(FLOW_ACTIVITY) $scope]]
  set activity_scope $scope
}
set power [total_power]
sta::redirect_string_begin
report_activity_annotation
set origins [sta::redirect_string_end]
puts $origins

# each partition loads the top with its own workload power, spread evenly over small loads on
# its straps where TopMetal2 crosses them, and the block itself counts 0
if {$level eq "hekat_sfe"} {
  set source [open $::env(FLOW_PORT_POWER)]
  set port_power [read $source]
  close $source
  set lef [open $reports/partition_load.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach net {VDD VSS} use {POWER GROUND} {
    puts $lef "MACRO partition_load_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $partition_strap_width BY $tm2_width ;"
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal1 ;"
    puts $lef "        RECT 0 0 $partition_strap_width $tm2_width ;\n    END\n  END $net\nEND partition_load_$net"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef $reports/partition_load.lef

  set top_metal1 [$tech findLayer TopMetal1]
  set top_metal2 [$tech findLayer TopMetal2]
  set loads 0
  foreach partition [instances_of $partition_master] {
    set partition_power [dict get $port_power [$partition getName]]
    set_pdnsim_inst_power -inst [$partition getName] -power 0.0
    foreach net {VDD VSS} {
      set supply [$block findNet $net]
      set crossings {}
      foreach geometry [[$partition findITerm $net] getGeometries] {
        lassign $geometry layer strap
        if {$layer ne $top_metal1 || [$strap dy] < [$strap dx]} {
          continue
        }
        foreach swire [$supply getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal2 && [$box getDX] > [$box getDY]
                && [$box yMin] >= [$strap yMin] && [$box yMax] <= [$strap yMax]} {
              lappend crossings [list [$strap xMin] [$box yMin]]
            }
          }
        }
      }
      foreach crossing $crossings {
        set load [odb::dbInst_create $block [[ord::get_db] findMaster partition_load_$net] "[$partition getName]_load_$loads"]
        $load setLocation {*}$crossing
        $load setPlacementStatus FIRM
        [$load findITerm $net] connect $supply
        set_pdnsim_inst_power -inst [$load getName] -power [expr {$partition_power / [llength $crossings]}]
        incr loads
      }
    }
    set power [expr {$power + $partition_power}]
  }
  puts "partition loads: $loads"
}

# the timing estimate scales the layer resistances; the grid is judged with the kit's own
read_kit_layers

# supply points: the top's TopVia2 crossings on the partition's straps, or the ten taps
proc supply_points {net} {
  global level block reports south_strip_rows row_height tm2_width tm2_pitch tm2_vdd_offset tm2_vss_offset
  global tap_shares tap_pair_distance supply_voltage south_vdd_strap south_vss_strap
  set points {}
  if {$level eq "hekat_sfe"} {
    set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
    set shift [expr {$net eq "VDD" ? -$tap_pair_distance / 2 : $tap_pair_distance / 2}]
    set strap [expr {$net eq "VDD" ? $south_vdd_strap : $south_vss_strap}]
    foreach share $tap_shares {
      lappend points [list [expr {$share * $width + $shift}] [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}] 20.0]
    }
  } else {
    set partition_y [expr {$south_strip_rows * $row_height}]
    set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set offset [expr {$net eq "VDD" ? $tm2_vdd_offset : $tm2_vss_offset}]
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box yMax] - [$box yMin] < [$box xMax] - [$box xMin]} {
          continue
        }
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set strap_width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
        for {set y [expr {$offset + $tm2_width / 2 - $partition_y}]} {$y < $height} {set y [expr {$y + $tm2_pitch}]} {
          if {$y > 0} {
            lappend points [list $x $y $strap_width]
          }
        }
      }
    }
  }
  set volts [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  set file $reports/supply_peak_$net.csv
  set output [open $file w]
  foreach point [lsort -unique $points] {
    puts $output [format "%.3f, %.3f, %.3f, %.3f" {*}$point $volts]
  }
  close $output
  return $file
}

# static drop and current density of each supply net
set output [open $reports/ir_peak.rpt w]
puts $output [format "workload power %.1f mW at %s, activity of %s from %.0f to %.0f ns" \
  [expr {$power * 1e3}] $corner $activity_scope $window_start $window_end]
if {$level eq "sfe_port"} {
  dict for {copy watts} $port_power {
    puts $output [format "%s %.1f mW" $copy [expr {$watts * 1e3}]]
  }
} else {
  dict for {copy watts} $port_power {
    puts $output [format "%s load %.1f mW" $copy [expr {$watts * 1e3}]]
  }
}
puts $output [format "activity from the file on %d pins and ports, %d register or macro outputs not found in it" {*}$mapping_used]
foreach {origin count} $origins {
  puts $output "pins with activity of origin $origin: $count"
}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc [supply_points $net] -enable_em \
    -em_outfile $reports/em_peak_$net.csv -voltage_file $reports/voltage_peak_$net.csv
  set source [open $reports/voltage_peak_$net.csv]
  gets $source
  set drop 0.0
  while {[gets $source line] >= 0} {
    set drop [expr {max($drop, abs([lindex [split $line ,] 5] - $volts))}]
  }
  close $source
  puts $output [format "%s worst static drop %.3f mV, %.3f%% of %.2f V" $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply_voltage}] $supply_voltage]
  set ratios [current_density [$block findNet $net] $reports/em_peak_$net.csv]
  foreach layer [lsort -command compare_numbers [dict keys $ratios]] {
    set worst [dict get $ratios $layer]
    puts $output [format "%s %s current density %.1f%% of the DC limit at %s" $net $layer [expr {100 * [lindex $worst 0]}] [lindex $worst 1]]
  }
  lassign [rail_current_density [$block findNet $net] $reports/rails_peak_$net.csv] ratio place span
  puts $output [format "%s Metal1 rails current density %.1f%% of the DC limit at %s, %s" $net [expr {100 * $ratio}] $place $span]
}
close $output
puts [read [open $reports/ir_peak.rpt]]
exit
