source flow/setup.tcl
read_db $place_dir/4_scan.odb

# supplies: the SRAM's periphery and array both on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps in the power slots, seen from the partition's west edge; pdngen counts
# offsets from the core
set slot_shift [expr {-$channel_width / 2}]
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set vdd_centre [expr {$partition_vdd_offset + $slot_shift + $partition_strap_width / 2 - $core_left}]
set strap_gap [expr {$partition_vss_offset - $partition_vdd_offset - $partition_strap_width}]

# logic: rails and TopMetal1 straps, which are the partition's supply pins. Metal5 carries no
# strap over the logic: it runs parallel to the rails, and pdngen then drops the rails' via
# stacks to TopMetal1 for about 8 um on each side of it.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $partition_strap_width -pitch $slot_pitch \
  -offset $vdd_centre -spacing $strap_gap -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: 4 um Metal5 straps across the Metal4 supply pins, every 10 um alternately VDD and
# VSS, so that the periphery's VDD! pins along the pin edge (47 um deep) get straps too. The
# straps span the supply pins only and so stay clear of the partition's west edge.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_pg_pins -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 2.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $place_dir/5_grid.odb
exit
