source flow/setup.tcl
source flow/current_density.tcl
# the placed layout with estimated wires, or a routed one with its extracted wires
if {[info exists ::env(FLOW_IR_DB)]} {
  read_db $::env(FLOW_IR_DB)
  load_clocked_timing $::env(FLOW_IR_SPEF)
} else {
  read_db $place_dir/8_placed.odb
  load_timing
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $place_dir/reports
file mkdir $reports

# peak load: every net switches at half the clock rate, as random data at line rate does,
# and the crossing bus toggles every cycle
set peak_activity 0.5
set_power_activity -global -activity $peak_activity
set crossing_bus [get_ports -quiet mm_bus_*]
if {[llength $crossing_bus] > 0} {
  set_power_activity -input_ports [get_ports -quiet mm_bus_in*] -activity 1.0
  set_power_activity -pins [get_pins -quiet -of_objects [get_nets -of_objects $crossing_bus]] -activity 1.0
}

# each partition loads the top with its own peak power at its pins: the analysis would take a
# block's power at a single point of one strap, so the power is spread evenly over small loads
# that sit on the partition's straps where TopMetal2 crosses them, and the block itself counts 0
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
if {$level eq "hekat_sfe"} {
  set source [open $::env(FLOW_PORT_POWER)]
  set partition_power [lindex [read $source] 0]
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
set output [open $reports/peak_power.txt w]
puts $output $power
close $output

# the timing estimate scales the layer resistances; the grid is judged with the kit's own
read_kit_layers

# supply points: the top's TopVia2 crossings on the partition's straps, or the ten taps
proc supply_points {net} {
  global level block place_dir south_strip_rows row_height tm2_width tm2_pitch tm2_vdd_offset tm2_vss_offset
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
  set file $place_dir/reports/supply_$net.csv
  set output [open $file w]
  foreach point [lsort -unique $points] {
    puts $output [format "%.3f, %.3f, %.3f, %.3f" {*}$point $volts]
  }
  close $output
  return $file
}

# static drop and current density of each supply net
set output [open $reports/ir.rpt w]
puts $output [format "peak power %.1f mW at %s activity %.2f" [expr {$power * 1e3}] $corner $peak_activity]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc [supply_points $net] -enable_em \
    -em_outfile $reports/em_$net.csv -voltage_file $reports/voltage_$net.csv
  set source [open $reports/voltage_$net.csv]
  gets $source
  set drop 0.0
  while {[gets $source line] >= 0} {
    set drop [expr {max($drop, abs([lindex [split $line ,] 5] - $volts))}]
  }
  close $source
  puts $output [format "%s worst static drop %.3f mV, %.3f%% of %.2f V" $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply_voltage}] $supply_voltage]
  set ratios [current_density [$block findNet $net] $reports/em_$net.csv]
  foreach layer [lsort -command compare_numbers [dict keys $ratios]] {
    set worst [dict get $ratios $layer]
    puts $output [format "%s %s current density %.1f%% of the DC limit at %s" $net $layer [expr {100 * [lindex $worst 0]}] [lindex $worst 1]]
  }
  lassign [rail_current_density [$block findNet $net] $reports/rails_$net.csv] ratio place span
  puts $output [format "%s Metal1 rails current density %.1f%% of the DC limit at %s, %s" $net [expr {100 * $ratio}] $place $span]
}
close $output
puts [read [open $reports/ir.rpt]]
exit
