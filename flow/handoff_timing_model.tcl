source flow/setup.tcl
read_db $::env(FLOW_VIEW_DB)
set views $::env(FLOW_VIEWS)

# Constraints as for the partition's views: no driving cells, which the model would count into
# every arc, and scan enable free, so that one view serves both modes. The corner's wires are
# read again after the constraints, since a load set after them is timed wrongly until then.
set ::port_drivers 0
set ::scan_free 1
set ::clock_tree_built 1
foreach pass {1 2} {
  read_spef $views/${level}_$corner.spef
  if {$pass == 1} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
  }
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
exit
