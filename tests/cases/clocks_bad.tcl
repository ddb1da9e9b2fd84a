# a routed partition whose transmit SRAM takes its clock from a leaf of the register tree, so
# that it leads its registers by nothing; the clock check must fail on its lead
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
  if {[string match *sram_tx* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set sram $inst
  }
}
set leaf ""
foreach inst [$block getInsts] {
  if {[string match *wr_addr_q* [$inst getName]] && [string match *u_txbuf* [$inst getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
# the clock stage holds its nets, which a disconnect would refuse
$leaf setDoNotTouch 0
foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
  set iterm [$sram findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $leaf
}
write_db $::env(CHECK_BAD_DB)
exit
