source flow/setup.tcl
read_db $place_dir/3_pins.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# every flip-flop becomes its scan twin, sg13g2_dfrbp_N as sg13g2_sdfrbp_N and sg13g2_dfrbpq_N as
# sg13g2_sdfrbpq_N; the scan data pins are joined when the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master_name -> flop]} {
    continue
  }
  set scan_master [$db findMaster sg13g2_s$flop]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan flip-flops swapped in: $swapped"

# clock gates: the RTL's wrapper gives SCE the scan enable, through buffers or pairs of
# inverters after synthesis; gates that synthesis added come with SCE tied low and get it here
proc enable_source {net} {
  global scan_enable
  set inversions 0
  while {$net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list undriven [$net getName]]
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tielo $cell]} {
      return [list tied [$driver getInst]]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $cell]} {
      return [list logic [[$driver getInst] getName]]
    }
    if {[string match sg13g2_inv_* $cell]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [expr {$inversions % 2 ? "inverted" : "scan_en"}] {}]
}

set gates 0
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SCE]
  lassign [enable_source [$test_enable getNet]] kind source
  switch $kind {
    scan_en {}
    tied {
      $test_enable disconnect
      $test_enable connect $scan_enable
      lappend ties $source
      incr joined
    }
    default {
      error "clock gate [$inst getName] has SCE $kind ($source), not the scan enable"
    }
  }
}
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L_LO] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "clock gates: $gates, of which $joined had SCE tied low and now take scan_en"

write_db $place_dir/4_scan.odb
exit
