source flow/signal_trunk.tcl
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Spine: down the strip east of the SRAM column, from the north band to the lane band. Every
# sink lies west of it, so a tap's sinks share a stretch of height and none lie on both sides of
# an SRAM; a spine along the north band drew the middle band's west end to it, across the SRAMs.
set column_east 0.0
foreach sram [instances_of $sram_master] {
  set column_east [expr {max($column_east, [ord::dbu_to_microns [[$sram getBBox] xMax]])}]
}
set strip_x [expr {($column_east + $sram_east_halo + $core_right) / 2}]
set reset_spine [list [list $strip_x [expr {$core_top - 20}]] [list $strip_x [expr {$core_bottom + 20}]]]

# The placement is made legal first: legalizing moved some reset pins by up to 500 um, across
# an SRAM, from where their tree had been built.
detailed_placement

# Reset as a trunk with trees under its taps, built by place and held. Left to the slew repair,
# rst_n reached its 4,950 reset pins through chains up to 37 buffers deep, 5.4 ns at the slow
# corner. Synthesis puts the reset behind two inverters, which are taken out first.
set reset [port_loads_net rst_n]
join_repeaters $reset
build_trunk $reset $reset_spine -hold_trees 1 -name trunk_reset

# Scan enable along the same spine, to its SE pins and, past the buffers and inverter pairs of
# the clock gate wrappers, their SCE pins. Left to the slew repair, its slowest path ran through
# 26 buffers and inverters, 6.85 ns at the slow corner.
set scan_enable [port_loads_net scan_en]
join_repeaters $scan_enable
build_trunk $scan_enable $reset_spine -trunk_cell sg13g2_buf_8 -tap_cell sg13g2_buf_8 \
  -leaf_cells {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4} -hold_trees 1 -name trunk_scan

hold_signal_trunks
