source flow/setup.tcl
read_db $place_dir/2_macros.odb
set block [ord::get_db_block]

# scan ports above the stripes of their chains, each chain going down the west half of its
# stripe and back up the east half
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach direction {in out} share {0.25 0.75} {
    place_pin -pin_name "scan_$direction\[$chain\]" -layer Metal4 -force_to_die_boundary \
      -location [list [expr {($chain + $share) * $die_width / $chains}] $die_height]
  }
}

# lane ports on the south edge, the top's side on the north edge
set lane_pins {}
set top_pins {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    continue
  }
  if {[string match lane_* [$bterm getName]]} {
    lappend lane_pins [$bterm getName]
  } else {
    lappend top_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $lane_pins -region bottom:*
set_io_pin_constraint -pin_names $top_pins -region top:*

place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

write_db $place_dir/3_pins.odb
exit
