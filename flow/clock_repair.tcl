source flow/setup.tcl
read_db $place_dir/1_clock.odb
load_clocked_timing -placement
report_slack tree

# slew and load, setup, then hold with a margin: 0.1 ns in the partition, where the SRAMs'
# write-data hold needs it at sign-off, and 0.05 ns at the top, which has no SRAM of its own
set hold_margin [dict get {sfe_port 0.1 hekat_sfe 0.05} $level]
repair_design -max_wire_length [dict get {sfe_port 500 hekat_sfe 0} $level]
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack repaired
write_db $place_dir/2_repair.odb
exit
