set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the standard-cell Liberty that sign-off times with, the flow platform\'s copy
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set level $::env(CHECK_LEVEL)
set partition $::env(CHECK_PORT)

# The register that the port budgets count from when the top is timed alone, with the
# partitions as their timing views, as sign-off times it and as the chip balances its clock
# to. One mode and corner a session; the names are written for the flat timing.
if {[catch {
  set_thread_count $::env(CHECK_THREADS)
  read_liberty $::cell_lib/sg13g2_stdcell_$::env(CHECK_CELL_CORNER).lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$::env(CHECK_SRAM_CORNER).lib
  read_liberty $::env(CHECK_VIEWS)/${partition}_$::env(CHECK_CORNER).lib
  read_verilog $::env(CHECK_TOP_NETLIST)
  if {![link_design $level]} {
    error "$level does not link"
  }
  set ::clock_tree_built 1
  foreach pass {1 2} {
    read_spef $::env(CHECK_TOP_SPEF)
    if {$pass == 1} {
      read_sdc $::env(CHECK_SDC)
      set_propagated_clock [all_clocks]
    }
  }
  set output [open $::env(CHECK_REFERENCE) w]
  foreach {clock budget} {clk core reg_clk regs} {
    set words [set ::$budget]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "the constraints gave $clock's budgets no reference pin: $words"
    }
    set pin [get_full_name [lindex $words [expr {$index + 1}]]]
    puts $output "$clock $pin"
    puts "$clock budgets count from $pin, mean clock arrival [format %.3f [mean_clock_arrival $clock]] ns"
  }
  close $output
} message]} {
  puts "FAIL the reference could not be found: $message"
  exit 1
}
exit 0
