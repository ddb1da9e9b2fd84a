read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set bad_dir $::env(CHECK_BAD_DIR)
file mkdir $bad_dir

# the second macro by name moved onto the first, one database unit off the grid, and the third unplaced
set macros [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
lassign [[$block findInst [lindex $macros 0]] getLocation] x y
set moved [$block findInst [lindex $macros 1]]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1}] $y
[$block findInst [lindex $macros 2]] setPlacementStatus UNPLACED
puts "moved [lindex $macros 1] onto [lindex $macros 0], unplaced [lindex $macros 2]"

# one power pin of a standard cell taken off its net
set pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      set pin $iterm
      break
    }
  }
  if {$pin ne ""} {
    break
  }
}
$pin disconnect
puts "disconnected [$inst getName]/[[$pin getMTerm] getName]"

# a piece of VDD on TopMetal2 that nothing joins
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set size [ord::microns_to_dbu 2.0]
set piece [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $piece [[ord::get_db_tech] findLayer TopMetal2] $x $y [expr {$x + $size}] [expr {$y + $size}] STRIPE
puts "added a VDD piece at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"

# the wires of one signal net removed
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    break
  }
}
odb::dbWire_destroy [$net getWire]
puts "removed the wires of [$net getName]"

write_db $bad_dir/route_bad.odb

# The constraints are read in place and followed by a query of a missing pin, an output
# taken out of timing, and port budgets that no path can meet in setup or in hold.
set output [open $bad_dir/route_bad.sdc w]
puts $output "source [file normalize $::env(CHECK_SDC)]"
puts $output "set_false_path -to \[get_pins u_missing/D\]"
puts $output "unset_output_delay -clock clk \[get_ports {lane_tx_data\[0\]}\]"
puts $output "set_output_delay -clock clk -max 9.0 \[get_ports {lane_tx_data\[1\]}\]"
puts $output "set_input_delay -clock clk -min -3.0 \[get_ports {lane_rx_data\[0\]}\]"
close $output

# A row for a failing item, one for an item that passes, one that names no item, and one of
# the sign-off command, which the gate leaves alone.
set output [open $bad_dir/pending w]
puts $output "route-sfe_port-unrouted         the spoiled copy lacks the wires of one net"
puts $output "route-sfe_port-grid-VSS         VSS is not spoiled"
puts $output "route-sfe_port-setup-slow-fnc   no item has this key"
puts $output "sfe_port:timing                 a row of the sign-off command"
close $output
exit
