foreach lef $::env(FLOW_ANTENNA_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_ANTENNA_DEF)
check_antennas -report_file $::env(FLOW_ANTENNA_REPORT)
