source flow/setup.tcl
read_db $place_dir/2_macros.odb
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set partitions [instances_of $partition_master]
set band_bottom [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] yMax]]

proc ports {pattern} {
  return [lsearch -all -inline -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] $pattern]
}

# scan ports above the chains they serve: the partitions' over their pins, the top's own
# over the stripes of their registers
proc place_scan_port {name x} {
  global die_height
  place_pin -pin_name $name -layer Metal4 -location [list $x $die_height] -force_to_die_boundary
}
set chain 0
foreach partition $partitions {
  set bits [llength [lsearch -all [lmap mterm [[$partition getMaster] getMTerms] {$mterm getName}] {scan_in*}]]
  for {set bit 0} {$bit < $bits} {incr bit} {
    foreach direction {in out} {
      set pin [$partition findITerm "scan_$direction\[$bit\]"]
      place_scan_port "scan_$direction\[$chain\]" [ord::dbu_to_microns [[$pin getBBox] xMin]]
    }
    incr chain
  }
}
foreach share {0.0 0.33 0.67} {
  place_scan_port "scan_in\[$chain\]" [expr {($share + 0.08) * $die_width}]
  place_scan_port "scan_out\[$chain\]" [expr {($share + 0.25) * $die_width}]
  incr chain
}
place_scan_port "scan_in\[$chain\]" [expr {0.45 * $die_width}]
place_scan_port "scan_out\[$chain\]" [expr {0.47 * $die_width}]

# lanes under their partition, the crossing bus along the north band's west and east edges,
# clocks and resets at the centre of the north edge, everything else on the north edge
set index 0
foreach partition $partitions {
  set box [$partition getBBox]
  set_io_pin_constraint -pin_names [ports "lane${index}_*"] \
    -region bottom:[ord::dbu_to_microns [expr {[$box xMin] + [um 10]}]]-[ord::dbu_to_microns [expr {[$box xMax] - [um 10]}]]
  incr index
}
set band_span [expr {$band_bottom + 5}]-[expr {$die_height - 5}]
set_io_pin_constraint -pin_names [ports mm_bus_in*] -region left:$band_span
set_io_pin_constraint -pin_names [ports mm_bus_out*] -region right:$band_span
set_io_pin_constraint -pin_names {clk rst_n reg_clk reg_rst_n} \
  -region top:[expr {$die_width / 2 - 60}]-[expr {$die_width / 2 + 60}]
# The stream ports stand either side of the clocks at the centre, next to the units that
# serve them, in bus order and evenly spaced, alternately on Metal2 and Metal4. Left free,
# the placer drew them to the west and east ends, and each pulled all four ports' queues of
# its direction with it, across the whole band. Packed by the pin placer near their
# registers, they left the router 74 shorts at the die's edge.
proc place_stream_ports {pattern left right} {
  global die_height
  set names [lsort -dictionary [ports $pattern]]
  set step [expr {($right - $left) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$left + ($index + 0.5) * $step}] $die_height] \
      -force_to_die_boundary
    incr index
  }
}
place_stream_ports s_axis_* [expr {$die_width / 2 - 520}] [expr {$die_width / 2 - 80}]
place_stream_ports m_axis_* [expr {$die_width / 2 + 80}] [expr {$die_width / 2 + 520}]
set north {}
foreach pattern {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* scan_en test_mode} {
  set north [concat $north [ports $pattern]]
}
set_io_pin_constraint -pin_names $north -region top:*

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

write_db $place_dir/3_pins.odb
exit
