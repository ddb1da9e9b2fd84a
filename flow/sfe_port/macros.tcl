source flow/setup.tcl
read_db $place_dir/1_floorplan.odb
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set column_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# SRAMs by their unit
proc sram_named {pattern} {
  global sram_master
  set found [lsearch -all -inline -glob [lmap inst [instances_of $sram_master] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "expected one SRAM named $pattern, found [llength $found]"
  }
  return $found
}
set retry [sram_named *sram_retry*]
set receive_even [sram_named *sram_rx_even*]
set receive_odd [sram_named *sram_rx_odd*]
set transmit [sram_named *sram_tx*]
set srams [instances_of $sram_master]
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]

# column against the west edge, pin edges facing the logic bands
set band_total [expr {$die_height - 4 * $sram_height}]
set lane_band [expr {round([dict get $band_shares lane] * $band_total / $row_height) * $row_height}]
set middle_band [expr {round([dict get $band_shares middle] * $band_total / $row_height) * $row_height}]
# The SRAMs of a pair stand back to back one row apart: abutted, their Metal2 comes within
# 0.06 um across the joint, and any gap under the n-well spacing breaks that rule instead.
set retry_y $lane_band
set receive_even_y [expr {$retry_y + $sram_height + $sram_pair_gap}]
set receive_odd_y [expr {ceil(($receive_even_y + $sram_height + $middle_band) / $row_height) * $row_height}]
set transmit_y [expr {$receive_odd_y + $sram_height + $sram_pair_gap}]
set column [list \
  $retry $retry_y R0 \
  $receive_even $receive_even_y MX \
  $receive_odd $receive_odd_y R0 \
  $transmit $transmit_y MX]
foreach {name y orientation} $column {
  place_macro -macro_name $name -location [list $column_west $y] -orientation $orientation -exact
}
puts [format "bands: lane %.2f um, middle %.2f um, north %.2f um" $retry_y \
  [expr {$receive_odd_y - $receive_even_y - $sram_height}] [expr {$die_height - $transmit_y - $sram_height}]]

# keep-outs on the pin edges and east of the column
set column_east [expr {$column_west + $sram_width + $sram_east_halo}]
foreach {name y orientation} $column {
  if {$orientation eq "R0"} {
    create_blockage -region [list 0 [expr {$y - $sram_pin_halo}] $column_east [expr {$y + $sram_height}]]
  } else {
    create_blockage -region [list 0 $y $column_east [expr {$y + $sram_height + $sram_pin_halo}]]
  }
}
cut_rows -halo_width_x $sram_east_halo -halo_width_y $sram_pin_halo

write_db $place_dir/2_macros.odb
exit
