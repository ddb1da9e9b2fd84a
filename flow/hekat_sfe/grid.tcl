source flow/setup.tcl
read_db $place_dir/4_scan.odb
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, the top's TopMetal1 straps in their slot positions over the whole height, TopMetal2
# across the die; pdngen counts offsets from the core
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $slot_pitch -starts_with POWER \
  -offset [expr {$top_vdd_offset + $top_strap_width / 2 - $core_left}] \
  -spacing [expr {fmod($top_vss_offset - $top_vdd_offset + $slot_pitch, $slot_pitch) - $top_strap_width}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -starts_with POWER \
  -offset [expr {$tm2_vdd_offset + $tm2_width / 2 - $core_bottom}] \
  -spacing [expr {$tm2_vss_offset - $tm2_vdd_offset - $tm2_width}] -extend_to_boundary

# the south strip: one TopMetal2 strap of each net along the edge, where the taps land
lassign $south_vdd_strap vdd_bottom vdd_top
lassign $south_vss_strap vss_bottom vss_top
add_pdn_stripe -grid core -layer TopMetal2 -width [expr {$vdd_top - $vdd_bottom}] -starts_with POWER \
  -pitch [expr {2 * ($vss_top - $vdd_bottom)}] -number_of_straps 2 -spacing [expr {$vss_bottom - $vdd_top}] \
  -offset [expr {($vdd_bottom + $vdd_top) / 2 - $core_bottom}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: the top's straps continue over them in the slot positions that their abstract
# leaves open, and TopVia2 joins TopMetal2 to both kinds of TopMetal1 strap at every crossing
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid partition -layer TopMetal1 -width $top_strap_width -pitch $slot_pitch -starts_with POWER \
  -offset [expr {$top_vdd_offset - $channel_width / 2 + $top_strap_width / 2}] \
  -spacing [expr {fmod($top_vss_offset - $top_vdd_offset + $slot_pitch, $slot_pitch) - $top_strap_width}] -extend_to_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# pdngen stops the core grid's straps short of each partition and the partition grid's at its
# last crossing: join each strap's pieces across the partition row in TopMetal1
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  array unset pieces
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal1 && [$box getDX] == [um $top_strap_width]} {
        lappend pieces([$box xMin]) [list [$box yMin] [$box yMax]]
      }
    }
  }
  set bridges [odb::dbSWire_create $supply ROUTED]
  foreach x [array names pieces] {
    set spans [lsort -integer -index 0 $pieces($x)]
    if {[llength $spans] < 2} {
      continue
    }
    odb::dbSBox_create $bridges $top_metal1 $x [lindex $spans 0 1] [expr {$x + [um $top_strap_width]}] [lindex $spans end 0] STRIPE
  }
}

# supply pins at the taps on the south edge straps
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach net {VDD VSS} strap [list $south_vdd_strap $south_vss_strap] shift [list [expr {-$tap_pair_distance / 2}] [expr {$tap_pair_distance / 2}]] {
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
  }
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  foreach share $tap_shares {
    set x [expr {$share * $die_width + $shift}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] \
      [um [expr {$x - 10}]] [um [lindex $strap 0]] [um [expr {$x + 10}]] [um [lindex $strap 1]]
    $pin setPlacementStatus FIRM
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $place_dir/5_grid.odb
exit
