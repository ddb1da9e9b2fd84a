source flow/setup.tcl
read_db $::env(FLOW_VIEW_DB)
set views $::env(FLOW_VIEWS)
file mkdir $views

# no driving cells, which the model would count into every arc; a routed partition is timed
# through its clock tree on its extracted wires
set ::port_drivers 0
if {[info exists ::env(FLOW_VIEW_SPEF)]} {
  load_clocked_timing $::env(FLOW_VIEW_SPEF)
} else {
  set ::scan_free 1
  read_sdc $::env(FLOW_SDC)
  set_wire_values
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
exit
