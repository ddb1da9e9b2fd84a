source flow/setup.tcl
read_libraries_lef
read_verilog $::env(FLOW_NETLIST)
link_design $level
insert_tiecells sg13g2_tielo/L_LO
insert_tiecells sg13g2_tiehi/L_HI

# the top's own cells, outside the partitions
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set partition [[ord::get_db] findMaster $partition_master]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set partition_area [expr {[ord::dbu_to_microns [$partition getWidth]] * $partition_height}]

# Width from the partition pitch. The north band holds the top's cells at the starting
# utilization, with one row kept free along the north edge for the pins, and is made taller
# to give the die its aspect ratio. At 62% the band filled to 89% of its rows once the
# repairs and the clock tree were in, and its setup repairs then had no room left.
set die_width [expr {$partition_count * $partition_pitch}]
set south_strip [expr {$south_strip_rows * $row_height}]
set band_rows [expr {int(ceil($cell_area / ($target_utilization * $die_width) / $row_height)) + 1}]
set aspect_rows [expr {int(ceil(($die_width / $die_aspect_ratio - $south_strip - $partition_height) / $row_height))}]
set north_band [expr {max($band_rows, $aspect_rows, ceil($north_band_min / $row_height)) * $row_height}]
set die_height [expr {$south_strip + $partition_height + $north_band}]
set core_right [expr {floor(($die_width - $site_width) / $site_width) * $site_width}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $site_width $row_height $core_right [expr {$die_height - $row_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $site_width -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

odb::dbDoubleProperty_create $block starting_utilization [expr {$cell_area / ($die_width * $north_band)}]
puts [format "die %.2f x %.2f um (aspect %.2f), north band %.2f um (%d rows by area, %d by aspect), top cells %.0f um2 (%.1f%% of the band), partitions %.0f um2" \
  $die_width $die_height [expr {$die_width / $die_height}] $north_band $band_rows $aspect_rows $cell_area \
  [expr {100 * $cell_area / ($die_width * $north_band)}] [expr {$partition_count * $partition_area}]]
write_db $place_dir/1_floorplan.odb
exit
