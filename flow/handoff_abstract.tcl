source flow/setup.tcl
read_db $::env(FLOW_VIEW_DB)
set views $::env(FLOW_VIEWS)
file mkdir $views

# every layer in use closed over the whole block, the pins and supply taps left as drawn
write_abstract_lef -bloat_occupied_layers $views/$level.lef
exit
