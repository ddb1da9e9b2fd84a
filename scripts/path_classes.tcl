set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set margin $::env(CHECK_MARGIN)

# a register's name without its bit indices and mapped suffix, a port's without its bits
proc group_of {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
  } else {
    set name [get_full_name [get_cells -of_objects $pin]]
  }
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

# Endpoints within the margin of a miss, grouped by start and end register, with the worst
# slack and the number of endpoints of each group. Recovery checks count as setup.
foreach file [list $cell_lib/sg13g2_stdcell_$::env(CHECK_CELL_CORNER).lib \
                   $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$::env(CHECK_SRAM_CORNER).lib] {
  read_liberty $file
}
if {$level eq "hekat_sfe"} {
  read_liberty $::env(CHECK_VIEWS)/sfe_port_$corner.lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set groups [dict create]
foreach path $paths {
  set key "[group_of [get_property $path startpoint]] -> [group_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set entry [dict get $groups $key]
  if {$slack < [lindex $entry 0]} {
    set entry [list $slack [lindex $entry 1] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  lset entry 1 [expr {[lindex $entry 1] + 1}]
  dict set groups $key $entry
}

puts "$level at the $corner corner, [llength $paths] endpoints under $margin ns, [dict size $groups] groups"
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::groups $a] 0] < [lindex [dict get $::groups $b] 0] ? -1 : 1}}}} [dict keys $groups]] {
  lassign [dict get $groups $key] slack count start end
  puts [format "%8.3f %6d  %s   (%s to %s)" $slack $count $key $start $end]
}
exit
