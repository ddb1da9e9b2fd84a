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

# timing-driven where the placer manages it, else by wire length alone
set density 0.65
if {[catch {global_placement -timing_driven -density $density} message]} {
  puts "timing-driven global placement stopped: $message"
  puts "placing again by wire length"
  global_placement -density $density
}
if {$south_strip ne ""} {
  odb::dbBlockage_destroy $south_strip
}

write_db $place_dir/6_global.odb
exit
