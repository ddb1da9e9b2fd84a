source flow/setup.tcl
read_db $place_dir/7_stitch.odb
load_timing
estimate_parasitics -placement

# ties, ports, slew, capacitance and fanout
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
buffer_ports
repair_design

# legal placement, then annealed for wire length and the late paths
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

write_db $place_dir/8_placed.odb
write_def $place_dir/$level.def
exit
