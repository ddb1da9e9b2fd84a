set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the standard-cell Liberty that sign-off times with, the flow platform\'s copy
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# the limits that the constraints set on clock paths, as {clocks value}, taken as they are set
set clock_path_limits {}
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lmap word $args {expr {[string match -* $word] ? [continue] : $word}}]
    lappend ::clock_path_limits [list [lmap clock [lindex $words 1] {get_full_name $clock}] [lindex $words 0]]
  }
  constraints_set_max_transition {*}$args
}

# Where the constraints limit the slew on clock paths, the slew at every pin of the clock
# network (buffers, gates, register and macro clock pins) against the limit of its clocks, on
# the routed layout with its extracted wires, one corner and mode a session.
if {[catch {
  foreach file [list $::cell_lib/sg13g2_stdcell_$::env(CHECK_CELL_CORNER).lib \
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
  if {[llength $clock_path_limits] == 0} {
    puts "N/A  $level $mode $corner: the constraints ($::env(CHECK_SDC)) set no slew limit on clock paths"
    exit 0
  }
  foreach limit $clock_path_limits {
    lassign $limit clocks value
    foreach clock $clocks {
      if {![info exists clock_limit($clock)] || $value < $clock_limit($clock)} {
        set clock_limit($clock) $value
      }
    }
  }

  set pins 0
  set over {}
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
      if {![sta::is_clock $pin]} {
        continue
      }
      set limits [lmap clock [get_property $pin clocks] {
        set name [get_full_name $clock]
        expr {[info exists clock_limit($name)] ? $clock_limit($name) : [continue]}
      }]
      if {[llength $limits] == 0} {
        continue
      }
      incr pins
      set limit [tcl::mathfunc::min {*}$limits]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        lappend over [list [get_full_name $pin] $slew $limit]
      }
    }
  }
  if {$pins == 0} {
    error "no clock pin falls under the limits [array get clock_limit]"
  }
} message]} {
  puts "FAIL the check could not run: $message"
  exit 2
}
set over [lsort -real -decreasing -index 1 $over]
foreach item [lrange $over 0 9] {
  puts [format "     %s slew %.3f ns, limit %.3f ns" {*}$item]
}
puts [format "%-4s %s %s %s: %d of %d clock pins over their limit" [expr {[llength $over] ? "FAIL" : "PASS"}] \
  $level $mode $corner [llength $over] $pins]
exit [expr {[llength $over] > 0}]
