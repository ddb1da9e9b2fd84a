source flow/setup.tcl
read_libraries_lef
read_verilog $::env(FLOW_NETLIST)
link_design $level
insert_tiecells sg13g2_tielo/L_LO
insert_tiecells sg13g2_tiehi/L_HI

# synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# width from the partition pitch, height as frozen with the RTL
set total_rows $partition_rows
set die_height [expr {$total_rows * $row_height}]
set core_right [expr {floor(($partition_width - $site_width) / $site_width) * $site_width}]
set sram_column [expr {4 * [ord::dbu_to_microns [[[lindex [instances_of $sram_master] 0] getMaster] getHeight]]}]
if {$die_height - $sram_column < 20 * $row_height} {
  error "partition of $die_height um leaves no logic bands beside a $sram_column um SRAM column"
}

# one row kept free at the north and south edges for the pins, and a site at the others, so
# that no rail reaches the outline
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $partition_width $die_height] \
  -core_area [list $site_width $row_height $core_right [expr {$die_height - $row_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $site_width -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

set utilization [expr {($cell_area + $sram_area) / ($partition_width * $die_height)}]
odb::dbDoubleProperty_create [ord::get_db_block] starting_utilization $utilization
puts [format "outline %.2f x %.2f um, standard cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
  $partition_width $die_height $cell_area $sram_area [expr {100 * $utilization}]]
write_db $place_dir/1_floorplan.odb
exit
