source flow/setup.tcl
read_db $place_dir/7_stitch.odb
load_timing
pad_scheduler
estimate_parasitics -placement

# Constant outputs of one unit reach the next through logic that synthesis leaves, since it
# keeps the units' ports. The loads of each constant net move to a tie cell, and the logic
# left without loads goes. Sign-off holds such nets to the slew limit although they never
# switch, and some are long and weakly driven.
# Test mode is held low by case analysis in the flow's constraints; its fanout is no constant
# of the netlist, so the hold is lifted while the constants are found, and set again after.
set held_ports [get_ports -quiet test_mode]
if {[llength $held_ports]} {
  unset_case_analysis $held_ports
}
set block [ord::get_db_block]
set tie_masters [dict create 0 [[ord::get_db] findMaster sg13g2_tielo] 1 [[ord::get_db] findMaster sg13g2_tiehi]]
set tie_pins {0 L_LO 1 L_HI}
set tied 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set value [sta::pin_sim_logic_value [sta::db_to_sta_pin $driver]]
  if {$value ni {0 1}} {
    continue
  }
  set tie [odb::dbInst_create $block [dict get $tie_masters $value] "tie_[incr tied]"]
  $tie setLocation {*}[[$driver getInst] getLocation]
  $tie setPlacementStatus PLACED
  set constant [odb::dbNet_create $block "constant_$tied"]
  [$tie findITerm [dict get $tie_pins $value]] connect $constant
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $constant
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $constant
  }
}
puts "constant nets tied: $tied"
if {[llength $held_ports]} {
  set_case_analysis 0 $held_ports
}
eliminate_dead_logic

# ties, ports, slew, capacitance and fanout
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
buffer_ports

# trunks of the level's long and high-fanout signals, built ahead of the slew repair
if {[file exists flow/$level/trunks.tcl]} {
  source flow/$level/trunks.tcl
}

# In the partition, wires over 500 um are buffered whatever their estimated slew, since those
# routed through the crowded strip come out longer than estimated. The top's long wires are
# left to the slew limit: buffered every 500 um, they took 6,200 buffers into its band.
# At the top, the buffers that synthesis left in the logic (about 2,000 sg13g2_buf_1) go
# before the repair, which buffers again only the nets whose slew, load or fanout need it.
if {$level eq "hekat_sfe"} {
  set synthesized_buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [regexp {(^|/)_[0-9]+_$} [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend synthesized_buffers [$inst getName]
    }
  }
  puts "synthesized buffers removed: [llength $synthesized_buffers]"
  if {[llength $synthesized_buffers] > 0} {
    remove_buffers {*}$synthesized_buffers
  }
}
repair_design -max_wire_length [dict get {sfe_port 500 hekat_sfe 0} $level]

# legal placement, then annealed for wire length and the late paths
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_slack placed

write_db $place_dir/8_placed.odb
write_def $place_dir/$level.def
exit
