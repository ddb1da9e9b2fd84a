source flow/setup.tcl
read_db $place_dir/1_floorplan.odb
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set south_strip [expr {$south_strip_rows * $row_height}]

# the partitions side by side on the slot pitch, each above its lane pins, one abstract for all
set partitions [instances_of $partition_master]
if {[llength $partitions] != $partition_count} {
  error "expected $partition_count partitions, found [llength $partitions]"
}
set index 0
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -orientation R0 -exact \
    -location [list [expr {$channel_width / 2 + $index * $partition_pitch}] $south_strip]
  incr index
}

# no cells in the channels, beside the partitions or in their halos
set partition_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
create_blockage -region [list 0 [expr {$south_strip - $partition_halo}] \
  $die_width [expr {$south_strip + $partition_height + $partition_halo}]]
cut_rows -halo_width_x [expr {$channel_width / 2}] -halo_width_y $partition_halo

write_db $place_dir/2_macros.odb
exit
