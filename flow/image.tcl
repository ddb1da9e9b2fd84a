set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/plan.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
if {$::env(FLOW_LEVEL) eq "hekat_sfe"} {
  read_lef $::env(FLOW_PORT_VIEWS)/$partition_master.lef
}
read_def $::env(FLOW_IMAGE_DEF)
# cells, blocks and wires, without the grid over them
set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
exit
