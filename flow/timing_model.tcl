source flow/setup.tcl
read_db $place_dir/8_placed.odb
set views $::env(FLOW_VIEWS)
file mkdir $views

# no driving cells, which the model would count into every arc
set ::port_drivers 0
set ::scan_free 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
exit
