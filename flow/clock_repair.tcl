source flow/setup.tcl
read_db $place_dir/1_clock.odb
load_clocked_timing -placement
pad_scheduler
report_slack tree

# slew and load, setup, then hold with a margin: 0.1 ns in the partition, where the SRAMs'
# write-data hold needs it at sign-off, and 0.05 ns at the top, which has no SRAM of its own
set hold_margin [dict get {sfe_port 0.1 hekat_sfe 0.05} $level]
repair_design -max_wire_length [dict get {sfe_port 500 hekat_sfe 0} $level]

# At the top, the reset trees that repair_design has just built stay as they are during the
# setup repair: rebuffering strung a branch of the core reset through 20 buffers to the
# s_axis_tready gate, which then missed by 0.21 ns. The partition's repairs leave its reset
# tree alone.
set block [ord::get_db_block]
set stack {}
foreach net [expr {$level eq "hekat_sfe" ? [$block getNets] : {}}] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend stack $net
      break
    }
  }
}
set reset_nets [dict create]
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $reset_nets $net]} {
    continue
  }
  dict set reset_nets $net 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend stack [[[$driver getInst] findITerm A] getNet]
  }
}
# nets that were held before, such as a placed trunk, stay held after the repair
dict for {net value} $reset_nets {
  if {[$net isDoNotTouch]} {
    dict unset reset_nets $net
  }
}
puts "reset tree nets held: [dict size $reset_nets]"
dict for {net value} $reset_nets {
  $net setDoNotTouch 1
}
# At the top the setup repair changes only the cells of the paths under the margin and keeps
# the slew repair's trees: repairing all cells together rebuilt 4,000 of its buffers whatever
# the slack, on paths that met by 0.4 ns and more.
if {$level eq "hekat_sfe"} {
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal {*}[dict get $router_options setup_repair_failing_paths]
} else {
  repair_timing -setup -setup_margin 0.1
}
dict for {net value} $reset_nets {
  $net setDoNotTouch 0
}
# At the top the hold repair pads with delay cells alone: with buffers it strung 2,100
# sg13g2_buf_1 on the scan paths, where a delay cell gives three times the delay for its area.
if {$level eq "hekat_sfe"} {
  set_dont_use $hold_padding_dont_use
}
repair_timing -hold -hold_margin $hold_margin
if {$level eq "hekat_sfe"} {
  unset_dont_use $hold_padding_dont_use
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack repaired
write_db $place_dir/2_repair.odb
exit
