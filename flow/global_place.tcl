source flow/setup.tcl
read_db $place_dir/5_grid.odb
load_timing

set signal_layers [dict get [list $partition_master $port_signal_layers hekat_sfe $top_signal_layers] $level]
set_routing_layers -signal $signal_layers

# the top's south strip is kept for the lane ports' buffers, which come with the repairs
set block [ord::get_db_block]
set south_strip {}
if {$level eq "hekat_sfe"} {
  set south_strip [create_blockage -region [list 0 0 [ord::dbu_to_microns [[$block getDieArea] xMax]] \
    [expr {$south_strip_rows * $row_height}]]]
}

# The crossing bus's two stages stand in regions at the west and east ends of the band, so
# that each port path is short and the long hop runs from register to register. Left to the
# placer, both stages sat at the centre, 1.9 mm from their ports.
if {$level eq "hekat_sfe"} {
  set core [$block getCoreArea]
  set band_bottom [expr {[[[lindex [instances_of $partition_master] 0] getBBox] yMax] + [um $partition_halo]}]
  foreach stage {u_mm_west u_mm_east} left [list [$core xMin] [expr {[$core xMax] - [um $crossing_stage_width]}]] {
    set region [odb::dbRegion_create $block $stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $band_bottom [expr {$left + [um $crossing_stage_width]}] [$core yMax]
    set group [odb::dbGroup_create $region $stage]
    foreach inst [$block getInsts] {
      if {[string match "u_mm_pipe/$stage.*" [$inst getName]]} {
        $group addInst $inst
      }
    }
    puts "$stage: [llength [$group getInsts]] registers in its region"
  }
}

# Each port's slice of the router (its receive collector, transmit feed and broadcast
# queues) and its partition's reset stage are placed in a region over its partition. Left free in the long band, the
# collectors of all four ports went to its west half and the feeds to its east half, and
# their data crossed the band twice. The placer keeps every other cell out of a region, so
# the regions leave the band's top strip and its centre to the stream units, registers and
# buffers, and they are removed once the cells have their places.
set slices {}
if {$level eq "hekat_sfe"} {
  set index 0
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach partition [instances_of $partition_master] {
    set box [$partition getBBox]
    set left [$box xMin]
    set right [$box xMax]
    if {$right > $middle - [um $slice_centre_gap] && $right <= $middle} {
      set right [expr {$middle - [um $slice_centre_gap]}]
    }
    if {$left < $middle + [um $slice_centre_gap] && $left >= $middle} {
      set left [expr {$middle + [um $slice_centre_gap]}]
    }
    set left [expr {max($left, [$core xMin] + [um $crossing_stage_width])}]
    set right [expr {min($right, [$core xMax] - [um $crossing_stage_width])}]
    set slice "u_slice$index"
    set region [odb::dbRegion_create $block $slice]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $band_bottom $right [expr {[$core yMax] - [um $slice_top_strip]}]
    lappend slices $region
    set group [odb::dbGroup_create $region $slice]
    set prefixes [list "u_axis_out/gen_port\[$index\]." "u_axis_in/gen_port\[$index\]." \
      "u_bcast/gen_tx\[$index\]." "u_bcast/gen_rx\[$index\]." "u_port${index}_reset."]
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
          $group addInst $inst
          break
        }
      }
    }
    puts "$slice: [llength [$group getInsts]] cells in its region"
    incr index
  }
}

# Timing-driven where the placer manages it, else by wire length alone. The placer's own
# repairs are not kept at either level: made while cells still move, they were patched by every
# later stage, and the partition's reset tree grew a branch of 37 repeaters. The trees are built
# once on the legal placement. The partition's placer also makes room where its routes crowd.
# It places the synthesized cells alone, about half of its rows, and the repairs add a quarter
# to them later: at 0.65 the strip beside the SRAM column filled to that density before any
# buffer was added, so the partition is spread to 0.57.
set density [dict get {sfe_port 0.57 hekat_sfe 0.65} $level]
set keep_repairs {-keep_resize_below_overflow 0}
set routability {}
if {$level eq $partition_master} {
  dict for {layers adjustment} $port_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set routability -routability_driven
  pad_scheduler

  # Under the TopMetal1 straps, the straps' via stacks to the rails take the Metal2 to Metal4
  # tracks that the cells there need for their pins and the strip's wires, and the last
  # overflow of the global route stood there. Cells fill at most 45% of the rows under them,
  # in the bands between the SRAMs as well as in the strip: with the strip alone, the overflow
  # moved to the strap pair over the column in the middle band (26 tracks).
  set column_edge 0
  foreach inst [instances_of $sram_master] {
    set column_edge [expr {max($column_edge, [[$inst getBBox] xMax])}]
  }
  set core [$block getCoreArea]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        create_blockage -region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$core yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$core yMax]]] -max_density 45
      }
    }
  }

  # The band's traffic turns round the SRAMs' corners at the column's edge, where the rest
  # of the overflow stood (3 tracks); cells there fill at most 45% too.
  set edge [ord::dbu_to_microns $column_edge]
  foreach inst [instances_of $sram_master] {
    set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
    set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
    foreach {low high} [list [expr {$bottom - 40}] [expr {$bottom + 10}] [expr {$top - 10}] [expr {$top + 40}]] {
      create_blockage -region [list [expr {$edge - 20}] $low [expr {$edge + 30}] $high] -max_density 45
    }
  }
}
if {[catch {global_placement -timing_driven -density $density {*}$keep_repairs {*}$routability} message]} {
  puts "timing-driven global placement stopped: $message"
  puts "placing again by wire length"
  global_placement -density $density
}
foreach region $slices {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The slices' cells crowd against their regions' edges, and the first routes overflowed
# there. Placed once more from where they stand, without the regions, they spread out and
# keep their order.
if {[llength $slices] > 0} {
  global_placement -incremental -timing_driven -density $density {*}$keep_repairs
}
if {$south_strip ne ""} {
  odb::dbBlockage_destroy $south_strip
}

write_db $place_dir/6_global.odb
exit
