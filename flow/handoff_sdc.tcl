source flow/setup.tcl
read_db $::env(FLOW_VIEW_DB)
set views $::env(FLOW_VIEWS)
set mode $::env(FLOW_MODE)

# The mode's constraints as sign-off reads them, behind the clock tree on the corner's wires.
# The wires are read again after the constraints, since a load set after them is timed wrongly
# until then.
set ::clock_tree_built 1
foreach pass {1 2} {
  read_spef $views/${level}_$corner.spef
  if {$pass == 1} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
  }
}

# port budgets as resolved here: the register that each clock's budgets count from
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set reference [at_mean_arrival $name]
  set pin [expr {[llength $reference] > 2 ? [get_full_name [lindex $reference end]] : "none"}]
  puts [format "reference %s %s %s: %s, mean clock arrival %.4f ns" $mode $corner $name $pin [mean_clock_arrival $name]]
}

# The written file leaves its units to the reader's libraries, so they are fixed before writing
# and stated in its first line.
set_cmd_units -time ns -capacitance pF
set file $views/${level}_${mode}_$corner.sdc
write_sdc -digits 6 $file.written
set input [open $file.written]
set output [open $file w]
puts $output "set_units -time ns -capacitance pF"
fcopy $input $output
close $input
close $output
file delete $file.written
exit
