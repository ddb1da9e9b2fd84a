source flow/setup.tcl
read_libraries_lef
read_def $::env(FLOW_ECO_START)
set final_dir $level_dir/final
file mkdir $final_dir

write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
exit
