source flow/setup.tcl
read_db $::env(FLOW_VIEW_DB)
set block [ord::get_db_block]
set views $::env(FLOW_VIEWS)
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$level.raw.lef

# TopMetal1 stays open over the partition's own straps and the top's slot positions
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set open_spans {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend open_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
}
set slot_shift [expr {-$channel_width / 2}]
for {set j 0} {$j * $slot_pitch + $slot_shift < $width} {incr j} {
  foreach offset [list $top_vdd_offset $top_vss_offset] {
    set left [expr {$j * $slot_pitch + $slot_shift + $offset - $top_strap_keepout}]
    lappend open_spans [list $left [expr {$left + $top_strap_width + 2 * $top_strap_keepout}]]
  }
}
set obstruction {}
set x 0.0
foreach span [lsort -real -index 0 $open_spans] {
  lassign $span left right
  if {$left > $x} {
    lappend obstruction [format "      RECT %.3f 0 %.3f %.3f ;" $x [expr {min($left, $width)}] $height]
  }
  set x [expr {max($x, $right)}]
}
if {$x < $width} {
  lappend obstruction [format "      RECT %.3f 0 %.3f %.3f ;" $x $width $height]
}

# the written abstract obstructs all of TopMetal1: put the gaps in
set source [open $views/$level.raw.lef]
set lines [split [read $source] \n]
close $source
set output [open $views/$level.lef w]
set in_obstruction 0
set skipping 0
foreach line $lines {
  if {[regexp {^\s*OBS\M} $line]} {
    set in_obstruction 1
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skipping [expr {$layer eq "TopMetal1"}]
    if {$skipping} {
      puts $output $line
      puts $output [join $obstruction \n]
      continue
    }
  }
  if {$in_obstruction && [regexp {^\s*END\M} $line]} {
    set in_obstruction 0
    set skipping 0
  }
  if {!$skipping} {
    puts $output $line
  }
}
close $output
file delete $views/$level.raw.lef
puts "TopMetal1 obstruction: [llength $obstruction] rectangles"
exit
