# a placed partition spoiled in five ways that the floorplan check must name: the first
# receive SRAM turned to N, a lane output moved to the north edge, a cell dropped into an SRAM's
# pin halo, a scan chain cut at one register, and the outline 100 um taller than its goal allows
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *sram_rx_even* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

set lane [lindex [[$block findBTerm {lane_tx_data[0]}] getBPins] 0]
set box [lindex [$lane getBoxes] 0]
set height [[$block getDieArea] yMax]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
odb::dbBox_destroy $box
odb::dbBox_create $lane $layer $x0 [expr {$height - 1000}] $x1 $height

foreach inst [$block getInsts] {
  if {[string match *sram_retry* [$inst getName]]} {
    set retry [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    $inst setLocation [expr {[$retry xMin] + 100000}] [expr {[$retry yMin] - 7560}]
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 100000}]]

write_db $::env(CHECK_BAD_DB)
exit
