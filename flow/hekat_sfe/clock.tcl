source flow/setup.tcl
source flow/clock_trunk.tcl
source flow/clock_sizing.tcl
read_db $level_dir/place/8_placed.odb
set block [ord::get_db_block]

load_timing
estimate_parasitics -placement
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set partitions [instances_of $partition_master]
set band_bottom [expr {[ord::dbu_to_microns [[[lindex $partitions 0] getBBox] yMax]] + $partition_halo}]
set driver_y [expr {$band_bottom + $row_height}]

# insertion delay of the partition's tree, from the slow view, at the smallest input slew
set source [open $::env(FLOW_PORT_VIEWS)/${partition_master}_slow.lib]
set view [read $source]
close $source
set start [string first max_clock_tree_path $view]
if {$start < 0 || ![regexp {values\("([0-9.]+)} [string range $view $start end] -> insertion]} {
  error "the partition's slow view has no max_clock_tree_path"
}
puts [format "partition insertion delay %.3f ns" $insertion]

# sinks of the clock port: the partitions' clock pins, and the band's own in stripes from west
# to east that hold equal numbers of registers, a clock gate counting the registers behind it
set stripes 8
set clock_net [get_nets -of_objects [get_ports clk]]
set partition_pins {}
set band_pins {}
set total 0
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  set name [get_full_name $pin]
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {[$inst getMaster] eq [[lindex $partitions 0] getMaster]} {
    lappend partition_pins $pin
    continue
  }
  set weight 1
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set weight [llength [clock_sinks [[$inst findITerm GCLK] getNet]]]
  }
  lappend band_pins [list $pin [lindex [pin_location $pin] 0] $weight]
  incr total $weight
}
set counted 0
foreach item [lsort -real -index 1 $band_pins] {
  lassign $item pin x weight
  dict lappend stripe_pins [expr {min($stripes - 1, $stripes * $counted / $total)}] $pin
  incr counted $weight
}

# taps at the centre of their stripe's sinks, then a tree of equal branches along the band:
# pairs of taps, pairs of pairs, and the band's root at the centre
set nodes {}
for {set k 0} {$k < $stripes} {incr k} {
  set location [centroid [dict get $stripe_pins $k]]
  set tap($k) [insert_buffer -buffer_cell $trunk_cell -load_pins [dict get $stripe_pins $k] -location $location \
    -buffer_name clock_tap_$k -net_name clock_tap_$k]
  lappend tap_nets [output_net $tap($k)]
  lappend nodes [list $tap($k) {*}$location]
}
set band_y [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 2}]] / $stripes}]
set trunk {}
set depth 0
while {[llength $nodes] > 1} {
  set upper {}
  foreach {left right} $nodes {
    set x [expr {([lindex $left 1] + [lindex $right 1]) / 2}]
    set node [insert_buffer -buffer_cell $trunk_cell -load_pins [list [input_pin [lindex $left 0]] [input_pin [lindex $right 0]]] \
      -location [list $x $band_y] -buffer_name clock_band_$depth -net_name clock_band_$depth]
    lappend trunk $node
    lappend upper [list $node $x $band_y]
  }
  set nodes $upper
  incr depth
}
set band_root [lindex $nodes 0 0]

# the partitions' clock pins, each driven from just above it, in pairs under a root midway
# between the pairs, so that all four branches are equal
set nodes {}
foreach pin [lsort -real -index 1 [lmap pin $partition_pins {list $pin [lindex [pin_location $pin] 0]}]] {
  lassign $pin pin x
  set node [insert_buffer -buffer_cell $trunk_cell -load_pins [list $pin] -location [list $x $driver_y] \
    -buffer_name clock_partition -net_name clock_partition]
  lappend trunk $node
  lappend nodes [list $node $x $driver_y]
}
# A branch longer than 400 um gets a repeater halfway, on both sides alike: from the
# midpoint between two pairs, each 950 um away, the trunk reached the pairs with 0.52 ns of
# slew against the limit of 0.5 ns.
set repeater_span 400.0
while {[llength $nodes] > 1} {
  set upper {}
  foreach {left right} $nodes {
    set x [expr {([lindex $left 1] + [lindex $right 1]) / 2}]
    set children {}
    foreach child [list $left $right] {
      lassign $child child_inst child_x
      if {abs($x - $child_x) > $repeater_span} {
        set child_inst [insert_buffer -buffer_cell $trunk_cell -load_pins [list [input_pin $child_inst]] \
          -location [list [expr {($x + $child_x) / 2}] $driver_y] -buffer_name clock_repeater -net_name clock_repeater]
        lappend trunk $child_inst
      }
      lappend children [input_pin $child_inst]
    }
    set node [insert_buffer -buffer_cell $trunk_cell -load_pins $children \
      -location [list $x $driver_y] -buffer_name clock_partitions -net_name clock_partitions]
    lappend trunk $node
    lappend upper [list $node $x $driver_y]
  }
  set nodes $upper
}
set partition_root [lindex $nodes 0 0]

# both trees from one root at the clock port
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root [insert_buffer -buffer_cell $trunk_cell -load_pins [list [input_pin $band_root] [input_pin $partition_root]] \
  -location [list $root_x [expr {$core_top - $row_height}]] -buffer_name clock_root -net_name clock_root]
lappend trunk $root

# leaves: first the nets behind the clock gates, where the tree builder adds buffers as the
# slew needs, then the trees under the taps, which see the gates' delay and balance against it;
# the tree buffers sized for their loads after each pass, as in the partition
set gated_nets [lmap inst [instances_of sg13g2_slgcp_1] {get_nets -of_objects [get_pins "[$inst getName]/GCLK"]}]
set leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set register_clock_net [get_nets -of_objects [get_ports reg_clk]]
foreach nets [list $gated_nets [concat $tap_nets [list $register_clock_net]]] {
  clock_tree_synthesis -clk_nets $nets -sink_clustering_size 8 -buf_list $leaf_cells -apply_ndr none
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  size_clock_buffers [tree_buffers] $leaf_cells 0.1
  estimate_parasitics -placement
}

# stripes level: a delay cell or a buffer ahead of each tap whose registers are more than
# 50 ps early on the latest stripe's, sized to what it lacks
for {set k 0} {$k < $stripes} {incr k} {
  set registers($k) [clock_sinks [sta::sta_to_db_net [output_net $tap($k)]]]
}
for {set round 0} {$round < 12} {incr round} {
  set means [lmap k [lsort -integer [array names registers]] {mean_latency $registers($k)}]
  set latest [tcl::mathfunc::max {*}$means]
  set padded 0
  for {set k 0} {$k < $stripes} {incr k} {
    set short [expr {$latest - [lindex $means $k]}]
    if {$short > 0.05} {
      set cell [expr {$short > 0.5 ? "sg13g2_dlygate4sd3_1" : ($short > 0.2 ? "sg13g2_dlygate4sd1_1" : $trunk_cell)}]
      lappend trunk [insert_buffer -buffer_cell $cell -load_pins [input_pin $tap($k)] -location [pin_location [input_pin $tap($k)]] \
        -buffer_name clock_pad_$k -net_name clock_pad_$k]
      incr padded
    }
  }
  estimate_parasitics -placement
  if {!$padded} {
    break
  }
}

# The band's registers wait for the partitions' registers: delay cells, then single buffers,
# ahead of the band's root until the band is within 50 ps of the partitions' pins plus the
# view's insertion delay.
set band_registers [concat {*}[lmap k [array names registers] {set registers($k)}]]
foreach {cell step} {sg13g2_dlygate4sd3_1 0.5 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_4 0.05} {
  while {1} {
    set wanted [expr {[mean_latency $partition_pins] + $insertion}]
    set short [expr {$wanted - [mean_latency $band_registers]}]
    if {$short <= $step} {
      break
    }
    set delay [insert_buffer -buffer_cell $cell -load_pins [input_pin $band_root] \
      -location [pin_location [input_pin $band_root]] -buffer_name clock_delay -net_name clock_delay]
    lappend trunk $delay
    estimate_parasitics -placement
  }
}
puts [format "partition pins %.3f ns, with the insertion delay %.3f ns; band registers %d, mean %.3f ns" \
  [mean_latency $partition_pins] [expr {[mean_latency $partition_pins] + $insertion}] [llength $band_registers] \
  [mean_latency $band_registers]]
for {set k 0} {$k < $stripes} {incr k} {
  puts [format "stripe %d registers %4d mean latency %.3f ns" $k [llength $registers($k)] [mean_latency $registers($k)]]
}
report_clock_latency
report_clock_skew

puts "clock buffers without a load removed: [remove_unloaded_clock_buffers]"
set_dont_touch [concat $trunk [lmap k [array names tap] {set tap($k)}]]
detailed_placement
check_placement -verbose
write_db $place_dir/1_clock.odb
exit
