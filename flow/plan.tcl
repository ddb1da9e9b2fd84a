# power slots: 29 TopMetal1 pitches of 3.28 um
set slot_pitch 95.12
set partition_pitch [expr {10 * $slot_pitch}]
set channel_width 30.0
set partition_width [expr {$partition_pitch - $channel_width}]
set partition_count 4

# placement grid
set site_width 0.48
set row_height 3.78
set target_utilization 0.62

# partition
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set partition_master sfe_port
set band_shares {lane 0.50 middle 0.20 north 0.30}
set sram_pin_halo 10.0
set sram_east_halo 10.0
set sram_pair_gap $row_height

# The outline was fixed at the RTL freeze: 479 rows gave 62.0% starting utilization over the
# standard cells and SRAMs of the frozen netlist, and later RTL fixes keep it.
set partition_rows 479

# top: rows of the south strip, then the partitions, then the north band
set south_strip_rows 19
set north_band_min 100.0
set die_aspect_ratio 1.6
set accepted_aspect_ratio {1.5 1.7}
set partition_halo 3.78
set crossing_stage_width 60.0
set slice_top_strip 100.0
set slice_centre_gap 180.0

# signal layers
set port_signal_layers Metal2-Metal5
set top_signal_layers Metal2-TopMetal1

# Routing capacity held back in the partition, for global placement and global routing alike.
# In the strip beside the SRAM column, the detailed route of the 1.1 flow had no marker where
# it filled, in the fullest 1% of 36 um squares, 74% of the Metal2 tracks, 65% of Metal3, 106%
# of Metal4 (off the tracks) and 63% of Metal5 (run record route-5); each layer keeps about
# that share. Metal5 holds no pin of a cell or an SRAM, so it keeps nothing back: with 0.05, the
# last global route ended a track over on Metal5 at two gcells under the strap pair beside the
# rx_odd SRAM's pin edge, where the via stacks already take part of the tracks (run record
# route-6).
set port_layer_adjustments {Metal2 0.3 Metal3 0.35 Metal4 0.0 Metal5 0.0}

# Routing capacity held back at the top, for global routing. The band's rows are filled to about
# 50% (60 to 66% in its middle), less than the partition's logic rows (58% before the repairs),
# which route clean with 0.3 on Metal2, so Metal2 keeps that share. With 0.65 it held back more
# than the detailed route used and took 3,758 of the first route's 5,435 tracks over (run record
# route-6). Metal3, Metal4 and Metal5 hold no cell pin and keep nothing back. With 0.3 on Metal3
# the crossing bus, whose spacing rule makes each wire count as three tracks, and the slices'
# traffic to the centre overflowed it by 2,000 tracks, and with 0.1 by 4; the detailed route
# needs no share there (run record grade-2).
set top_layer_adjustments {Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.15}

# TopMetal1 straps: left edge in a slot, counted from the slot's west end on the die. The
# partition's pair falls just east of its SRAM column, so that the rails of the strip beside
# the column reach a strap of each net within a few microns.
set partition_vdd_offset 47.0
set partition_vss_offset 57.0
set partition_strap_width 6.0
set top_vdd_offset 67.0
set top_vss_offset 0.5
set top_strap_width 24.0
set top_strap_keepout 2.0

# TopMetal2 straps: bottom edge on the die. They stand in pairs, VSS just above VDD, so that
# each net's lowest crossing over the partitions lies within one crossing pitch of the south
# strip; sign-off's drop analysis joins a strap's nodes only to their nearest neighbours, and
# with VSS half a pitch away its crossings were fed from the north alone (run record grid-1).
set tm2_width 25.0
set tm2_pitch 95.12
set tm2_pair_gap 5.0
set tm2_vdd_offset 80.0
set tm2_vss_offset [expr {$tm2_vdd_offset + $tm2_width + $tm2_pair_gap}]
set south_vdd_strap {2.0 32.0}
set south_vss_strap {37.0 67.0}

# supply taps on the south edge, as shares of the die width
set tap_shares {0.1 0.3 0.5 0.7 0.9}
set tap_pair_distance 100.0
set supply_voltage 1.2
