source flow/setup.tcl
read_db $place_dir/3_global.odb
set reports $place_dir/reports
file mkdir $reports
set signal_layers [split [dict get [list $partition_master $port_signal_layers hekat_sfe $top_signal_layers] $level] -]

detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]

check_antennas -report_file $reports/antenna.rpt
write_db $place_dir/4_detail.odb
exit
