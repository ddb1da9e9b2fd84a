set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source scripts/unconstrained.tcl
# the standard-cell Liberty that sign-off times with, the flow platform\'s copy
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set level $::env(CHECK_LEVEL)
set partition $::env(CHECK_PORT)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set verdicts {}

proc verdict {item passed text} {
  lappend ::verdicts [list $item $passed $text]
}

proc figure {item text} {
  puts [format "     %-22s %s" $item $text]
}

# the worst path of a selection on one side, printed in full and judged at the end
proc worst_path {item selection delay} {
  set side [dict get {max setup min hold} $delay]
  set ends [find_timing_paths {*}$selection -path_delay $delay -sort_by_slack]
  if {[llength $ends] == 0} {
    verdict "$item $side" 0 "no path found"
    return
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  puts "\n$item $side"
  report_checks {*}$selection -path_delay $delay -format full_clock_expanded -fields {slew capacitance} -digits 3
  verdict "$item $side" [expr {$slack >= 0}] [format "%.3f ns, %s to %s" $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# the printed text of a command, line by line, with an error on the first line that no pattern takes
proc report_lines {command patterns} {
  with_output_to_variable text $command
  set matches {}
  foreach line [split [string trimright $text] \n] {
    set found 0
    foreach {name pattern} $patterns {
      if {[regexp $pattern $line -> value]} {
        lappend matches $name $value
        set found 1
        break
      }
    }
    if {!$found && $line ne ""} {
      error "unexpected line from '$command': $line"
    }
  }
  return $matches
}

if {[catch {
  set_thread_count $::env(CHECK_THREADS)
  set libraries [list $::cell_lib/sg13g2_stdcell_$::env(CHECK_CELL_CORNER).lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$::env(CHECK_SRAM_CORNER).lib]
  set inputs [list {*}$libraries $::env(CHECK_PORT_NETLIST) $::env(CHECK_TOP_NETLIST) \
    $::env(CHECK_PORT_SPEF) $::env(CHECK_TOP_SPEF) $::env(CHECK_SDC)]
  foreach file $inputs {
    if {![file isfile $file]} {
      error "$file is missing"
    }
  }
  foreach file $libraries {
    read_liberty $file
  }

  # netlists, linked flat without LEF
  read_verilog $::env(CHECK_PORT_NETLIST)
  read_verilog $::env(CHECK_TOP_NETLIST)
  if {![link_design $level]} {
    error "$level does not link"
  }
  set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
  if {[llength $instances] == 0} {
    error "$level has no instance of $partition"
  }
  puts "$level flat with [llength $instances] instances of $partition ([join $instances {, }]), $mode mode, $corner corner"

  # Read the parasitics before the constraints, which take the registers' mean clock arrival as
  # the port reference, and again after them, since a load set after the SPEF is timed wrongly
  # until the SPEF is read again.
  set ::clock_tree_built 1
  set ::port_reference {}
  set source [open $::env(CHECK_REFERENCE)]
  foreach line [split [string trim [read $source]] \n] {
    if {![regexp {^(clk|reg_clk) (\S+)$} $line -> clock pin]} {
      error "$::env(CHECK_REFERENCE): unparsed line: $line"
    }
    dict set ::port_reference $clock $pin
  }
  close $source
  if {[dict size $::port_reference] != 2} {
    error "$::env(CHECK_REFERENCE) names no reference for both clocks"
  }
  puts "port budgets from [join [lmap {clock pin} $::port_reference {format "%s at %s" $clock $pin}] {, }], as the top timed alone"
  set reads [list [list $::env(CHECK_TOP_SPEF)]]
  foreach instance $instances {
    lappend reads [list -path $instance $::env(CHECK_PORT_SPEF)]
  }
  set spef_warnings 0
  foreach pass {1 2} {
    foreach arguments $reads {
      with_output_to_variable text {read_spef {*}$arguments}
      puts -nonewline $text
      incr spef_warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
    }
    if {$pass == 1} {
      read_sdc $::env(CHECK_SDC)
      set_propagated_clock [all_clocks]
    }
  }

  # parasitics on every driver that has a load
  set annotation [report_lines {report_parasitic_annotation -report_unannotated} {
    unannotated {^Found ([0-9]+) unannotated drivers\.$}
    partial {^Found ([0-9]+) partially unannotated drivers\.$}
    pin {^ (\S+)$}
  }]
  if {![dict exists $annotation unannotated] || ![dict exists $annotation partial]} {
    error "report_parasitic_annotation printed no counts"
  }
  set loaded {}
  set pins 0
  set partial 0
  foreach {name value} $annotation {
    switch $name {
      unannotated {set section unannotated}
      partial {
        set section partial
        set partial $value
      }
      pin {
        incr pins
        set pin [get_pins -quiet $value]
        if {[llength $pin] == 0} {
          set pin [get_ports -quiet $value]
        }
        if {[llength $pin] != 1} {
          error "report_parasitic_annotation names $value, which is no single pin or port"
        }
        if {$section eq "partial" || [llength [get_fanout -from $pin -pin_levels 1]] > 1} {
          lappend loaded $value
        }
      }
    }
  }
  if {$pins != [dict get $annotation unannotated] + $partial} {
    error "report_parasitic_annotation listed $pins drivers against its counts"
  }
  foreach name [lrange $loaded 0 9] {
    figure "no parasitics" $name
  }
  verdict parasitics [expr {[llength $loaded] == 0 && $spef_warnings == 0}] [format "%d drivers with a load lack parasitics (%d in part), %d without a load; %d warnings from the SPEF files" \
    [llength $loaded] $partial [expr {$pins - [llength $loaded]}] $spef_warnings]

  # on-chip variation as the constraints set it, read back from the timer
  set written [file tempfile sdc_file .sdc]
  close $written
  write_sdc $sdc_file
  set source [open $sdc_file]
  set lines [split [read $source] \n]
  close $source
  file delete $sdc_file
  set derates {}
  foreach line $lines {
    if {![string match set_timing_derate* $line]} {
      continue
    }
    if {![regexp {^set_timing_derate((?: -[a-z_]+)+) ([0-9.]+)$} $line -> options value]} {
      figure "derate not global" $line
      continue
    }
    set kinds [lmap word $options {expr {$word in {-cell_delay -net_delay -cell_check} ? $word : [continue]}}]
    set sides [lmap word $options {expr {$word in {-early -late} ? $word : [continue]}}]
    if {[llength $options] != [llength $kinds] + [llength $sides]} {
      figure "derate in part" $line
      continue
    }
    if {[llength $kinds] == 0} {
      set kinds {-cell_delay -net_delay}
    }
    foreach kind $kinds {
      dict set derates $sides $kind $value
    }
  }
  set derate_text {}
  set derate_passed 1
  foreach {side wanted} {-early 0.95 -late 1.05} {
    foreach kind {-cell_delay -net_delay} {
      set value [expr {[dict exists $derates $side $kind] ? [dict get $derates $side $kind] : 1.0}]
      lappend derate_text "$side $kind [format %.3f $value]"
      if {abs($value - $wanted) > 1e-6} {
        set derate_passed 0
      }
    }
  }
  verdict derates $derate_passed "[join $derate_text {, }]; 0.950 early and 1.050 late wanted"

  # mean clock arrival of each level's registers; the port budgets count from the top's
  foreach clock [all_clocks] {
    set top {}
    set inner {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match *lgcp* [get_property $cell ref_name]]} {
        continue
      }
      set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      if {[lsearch -exact $instances [lindex [split [get_full_name $pin] /] 0]] >= 0} {
        lappend inner $latency
      } else {
        lappend top $latency
      }
    }
    set groups {}
    foreach {name values} [list $level $top $partition $inner all [concat $top $inner]] {
      if {[llength $values]} {
        lappend groups [format "%s %d at %.3f ns" $name [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
      }
    }
    figure "[get_full_name $clock] registers" "mean clock arrival of [join $groups {, }]"
  }

  # the whole design
  report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance} -digits 3
  report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance} -digits 3
  set endpoints [sta::endpoint_count]
  if {$endpoints == 0} {
    error "no timing endpoint"
  }
  foreach {side delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    set failing [sta::endpoint_violation_count $delay]
    verdict $side [expr {$worst >= 0 && $failing == 0}] [format "WNS %.3f ns, TNS %.3f ns, %d of %d endpoints failing" \
      $worst [total_negative_slack -$delay] $failing $endpoints]
  }

  # across each partition's boundary and inside it
  foreach instance $instances {
    set boundary_in {}
    set boundary_out {}
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend boundary_out $pin
      } else {
        lappend boundary_in $pin
      }
    }
    set cells [get_cells $instance/*]
    foreach {item selection} [list in [list -through $boundary_in] out [list -through $boundary_out] \
                                   inside [list -from $cells -to $cells]] {
      foreach delay {max min} {
        worst_path "$instance $item" $selection $delay
      }
    }
  }

  # endpoints that nothing constrains
  set unconstrained [report_lines {check_setup -unconstrained_endpoints -verbose} {
    count {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$}
    pin {^  (\S+)$}
  }]
  set count [expr {[dict exists $unconstrained count] ? [dict get $unconstrained count] : 0}]
  set names [lmap {name value} $unconstrained {expr {$name eq "pin" ? $value : [continue]}}]
  if {[llength $names] != $count} {
    error "check_setup listed [llength $names] unconstrained endpoints against its count of $count"
  }
  lassign [split_unconstrained $names] left explained
  foreach item $explained {
    puts "listed by check_setup, not counted: $item"
  }
  verdict unconstrained [expr {[llength $left] == 0}] \
    "[llength $left] endpoints[expr {[llength $left] ? ": [join [lrange $left 0 4] {, }]" : ""}] ([llength $explained] more listed by check_setup are timed or not endpoints)"
} message]} {
  verdict run 0 "the check could not run: $message"
}

puts ""
set failures 0
foreach item $verdicts {
  lassign $item name passed text
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  incr failures [expr {!$passed}]
}
puts "$level flat $mode $corner: [llength $verdicts] checks, $failures failed"
exit [expr {$failures > 0}]
