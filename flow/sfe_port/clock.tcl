source flow/setup.tcl
source flow/clock_trunk.tcl
source flow/clock_sizing.tcl
read_db $level_dir/place/8_placed.odb
set block [ord::get_db_block]

load_timing
estimate_parasitics -placement
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# bands between the SRAMs, south to north, and the strip east of the column
set srams [lsort -real -index 1 [lmap inst [instances_of $sram_master] {
  list $inst [ord::dbu_to_microns [[$inst getBBox] yMin]] [ord::dbu_to_microns [[$inst getBBox] yMax]]
}]]
set bands [dict create \
  lane [list $core_bottom [lindex $srams 0 1]] \
  middle [list [lindex $srams 1 2] [lindex $srams 2 1]] \
  north [list [lindex $srams 3 2] $core_top]]
set strip_x [expr {([ord::dbu_to_microns [[[lindex $srams 0 0] getBBox] xMax]] + $sram_east_halo + $core_right) / 2}]

# the band that each SRAM's pin edge faces, by orientation
set sram_band {}
foreach entry $srams band {lane middle middle north} {
  dict set sram_band [[lindex $entry 0] getName] $band
}

# sinks of the clock port, the SRAMs apart, each to the band nearest by height
set clock_net [get_nets -of_objects [get_ports clk]]
set sram_pins {}
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  set name [get_full_name $pin]
  set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[dict exists $sram_band $inst_name]} {
    dict lappend sram_pins $inst_name $pin
    continue
  }
  set y [lindex [pin_location $pin] 1]
  set nearest ""
  dict for {band span} $bands {
    lassign $span bottom top
    set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0.0)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $band
      set best $distance
    }
  }
  dict lappend band_pins $nearest $pin
}

# taps at the centre of their sinks, the SRAMs' buffers on their pin edges
foreach band {lane middle north} {
  set tap_location($band) [centroid [dict get $band_pins $band]]
  set tap($band) [insert_buffer -buffer_cell $trunk_cell -load_pins [dict get $band_pins $band] \
    -location $tap_location($band) -buffer_name clock_tap_$band -net_name clock_tap_$band]
  lappend tap_nets [output_net $tap($band)]
}
dict for {name pins} $sram_pins {
  set x [lindex [centroid $pins] 0]
  set sram_inst [$block findInst $name]
  set box [$sram_inst getBBox]
  set pin_edge [expr {[$sram_inst getOrient] eq "MX" ? [ord::dbu_to_microns [$box yMax]] + $sram_pin_halo + 2 * $row_height
                                                    : [ord::dbu_to_microns [$box yMin]] - $sram_pin_halo - 2 * $row_height}]
  set sram_buffer($name) [insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location [list $x $pin_edge] \
    -buffer_name clock_sram -net_name clock_sram]
}

# branches from the spine point in the strip to each band, the SRAMs' buffers first on the
# branch end beside the tap. The spine point lies midway between the lane and north taps, so those two
# branches are equal; the middle branch gets as many stages within its short run.
set spine_y [expr {([lindex $tap_location(lane) 1] + [lindex $tap_location(north) 1]) / 2}]
set longest 0
foreach band {lane north} {
  set points($band) [path_points [list [list $strip_x $spine_y] [list $strip_x [lindex $tap_location($band) 1]]]]
  set longest [expr {max($longest, [llength $points($band)])}]
}
set middle_y [lindex $tap_location(middle) 1]
set points(middle) {}
for {set k 1} {$k <= $longest} {incr k} {
  lappend points(middle) [list $strip_x [expr {$spine_y + ($middle_y - $spine_y) * $k / $longest}]]
}
set branch_starts {}
foreach band {lane middle north} {
  set loads [input_pin $tap($band)]
  dict for {name band_of_sram} $sram_band {
    if {$band_of_sram eq $band} {
      lappend loads [input_pin $sram_buffer($name)]
    }
  }
  set branch($band) [buffer_chain $loads [concat [list [list $strip_x $spine_y]] $points($band)] clock_branch_$band]
  lappend branch_starts [input_pin [lindex $branch($band) 0]]
}

# the spine: from the clock pin along the north edge to the strip and down to the spine point
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set entry_y [expr {$core_top - 2 * $row_height}]
set spine [path_points [list [list $pin_x $entry_y] [list $strip_x $entry_y] [list $strip_x $spine_y]]]
set spine [buffer_chain $branch_starts [concat [list [list $pin_x $entry_y]] [lrange $spine 0 end-1]] clock_spine]

# leaves: first the nets behind the clock gates, where the tree builder adds buffers as the
# slew needs, then the trees under the taps, which see the gates' delay and balance against it.
# The tree builder takes sg13g2_buf_16 for most of its buffers, which then drive five pins with
# 40 ps of slew. After each pass every tree buffer is set to the smallest cell that keeps 0.1 ns
# at the pins it drives, at the slow corner on the estimated wires (about 65 ps at typical, where
# a clock pin may have 150 ps), so that the trees under the taps are built on the gates' final
# delay and load. Sized only after both passes, the gates drove less than the trees under the
# taps had been balanced against, and the top needed about 80 more hold buffers.
set gated_nets [lmap inst [instances_of sg13g2_slgcp_1] {get_nets -of_objects [get_pins "[$inst getName]/GCLK"]}]
set leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach nets [list $gated_nets $tap_nets] {
  clock_tree_synthesis -clk_nets $nets -sink_clustering_size 8 -buf_list $leaf_cells -apply_ndr none
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  size_clock_buffers [tree_buffers] $leaf_cells 0.1
  estimate_parasitics -placement
}

# SRAM clocks ahead of their registers: each SRAM's buffer, on its pin edge, is fed in turn
# from each trunk buffer on the way to its band, through repeaters along the way, and stays
# on the one that gives the smallest lead of at least sram_lead. The leads estimated here fell
# by up to 0.25 ns once routed and extracted (u_sram_rx_odd from 1.078 to 0.833 ns), so the aim
# is 0.25 ns over the 0.9 ns that the checks require.
proc feed_srams {} {
  global sram_pins sram_band sram_feed spine branch
  set sram_lead 1.15
  dict for {name pins} $sram_pins {
    set chosen ""
    foreach buffer [concat $spine $branch([dict get $sram_band $name])] {
      set lead [feed_sram $name $buffer]
      if {$chosen eq "" || ($lead >= $sram_lead ? $chosen_lead < $sram_lead || $lead < $chosen_lead : $lead > $chosen_lead)} {
        set chosen $buffer
        set chosen_lead $lead
      }
      if {[llength $sram_feed($name)] > 0} {
        remove_buffers $sram_feed($name)
      }
    }
    feed_sram $name $chosen
  }
}

proc feed_sram {name buffer} {
  global sram_pins sram_buffer sram_registers sram_feed
  set feed [input_pin $sram_buffer($name)]
  set iterm [sta::sta_to_db_pin $feed]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net [output_net $buffer]]
  lassign [pin_location [output_pin $buffer]] x0 y0
  lassign [pin_location $feed] x1 y1
  set sram_feed($name) [buffer_chain [list $feed] [lrange [path_points [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]] 0 end-1] clock_sram_feed]
  estimate_parasitics -placement
  return [expr {[mean_latency $sram_registers($name)] - [mean_latency [dict get $sram_pins $name]]}]
}

# bands level: a buffer ahead of the tap of each band whose registers are more than 50 ps
# early on the latest band's
proc level_bands {} {
  global registers tap tap_location trunk_cell
  foreach band {lane middle north} {
    set mean($band) [mean_latency $registers($band)]
  }
  set latest [tcl::mathfunc::max $mean(lane) $mean(middle) $mean(north)]
  set padded 0
  foreach band {lane middle north} {
    if {$latest - $mean($band) > 0.05} {
      insert_buffer -buffer_cell $trunk_cell -load_pins [input_pin $tap($band)] -location $tap_location($band) \
        -buffer_name clock_pad_$band -net_name clock_pad_$band
      incr padded
    }
  }
  estimate_parasitics -placement
  return $padded
}

foreach band {lane middle north} {
  set registers($band) [clock_sinks [sta::sta_to_db_net [output_net $tap($band)]]]
}
dict for {name pins} $sram_pins {
  set data_pins [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    expr {[get_property $pin is_clock] ? [continue] : $pin}
  }]
  set sram_registers($name) [get_pins -quiet [get_fanin -to $data_pins -startpoints_only] -filter "is_clock"]
}
for {set round 0} {$round < 4} {incr round} {
  feed_srams
  if {![level_bands]} {
    break
  }
}

# The feed search leaves a buffer without a load where remove_buffers took out the chain
# behind it; those go, as do the ones that drove only them.
puts "clock buffers without a load removed: [remove_unloaded_clock_buffers]"
estimate_parasitics -placement

# latency of each band's registers and of each SRAM's clock pins, and the SRAMs' lead
foreach band {lane middle north} {
  puts [format "band %-6s registers %4d mean latency %.3f ns" $band [llength $registers($band)] [mean_latency $registers($band)]]
}
dict for {name pins} $sram_pins {
  puts [format "sram %s latency %.3f ns, %d registers at its inputs, lead %.3f ns" $name [mean_latency $pins] \
    [llength $sram_registers($name)] [expr {[mean_latency $sram_registers($name)] - [mean_latency $pins]}]]
}
report_clock_latency
report_clock_skew

# The trunk and the SRAMs' buffers stay as built, and so do the nets they drive: the repair
# after the tree cut the long feed nets to an SRAM for its wire-length limit with small
# buffers, which took 1.1 ns of the lead of u_sram_retry.
set kept [concat $spine {*}[lmap band {lane middle north} {concat $branch($band) [list $tap($band)]}] \
  [dict values [array get sram_buffer]] {*}[dict values [array get sram_feed]]]
set_dont_touch $kept
set_dont_touch [lmap buffer $kept {output_net $buffer}]

detailed_placement
check_placement -verbose
write_db $place_dir/1_clock.odb
exit
