set_thread_count $::env(FLOW_THREADS)
source flow/plan.tcl

set level $::env(FLOW_LEVEL)
set place_dir $::env(FLOW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries of one corner
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_corner sram_corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
if {$level eq "hekat_sfe"} {
  read_liberty $::env(FLOW_PORT_VIEWS)/${partition_master}_$corner.lib
}

proc read_libraries_lef {} {
  global kit level sram_master partition_master
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$sram_master.lef
  if {$level eq "hekat_sfe"} {
    read_lef $::env(FLOW_PORT_VIEWS)/$partition_master.lef
  }
}

proc load_timing {} {
  global platform

  # scan enable and test mode stay free, so that shift paths are timed and repaired too
  set ::scan_free 1
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}
