foreach lef $::env(FLOW_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_EXTRACT_DEF)

define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $::env(FLOW_EXTRACT_RULES)
write_spef $::env(FLOW_EXTRACT_SPEF)
