source flow/plan.tcl
set level $::env(CHECK_LEVEL)
set_thread_count $::env(CHECK_THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source scripts/unconstrained.tcl
# the standard-cell Liberty that sign-off times with, the flow platform\'s copy
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

# A session checks the layout of one level, or with CHECK_MODE and CHECK_CORNER the timing of
# one mode at one corner. Sign-off times the corners apart too, and it matters: the port
# budgets take their reference register from all corners of the session.
set timing [info exists ::env(CHECK_MODE)]
if {$timing} {
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
}

set passed 0
set listed 0
set failed 0
set broken 0

# pending rows under this gate's keys, key to row number and reason
set rows {}
set pending_file $::env(CHECK_PENDING)
if {[file exists $pending_file]} {
  set source [open $pending_file]
  set number 0
  foreach line [split [read $source] \n] {
    incr number
    if {[regexp {^\s*(route-\S+)\s*(.*)$} $line -> key reason]} {
      dict set rows $key [list $number [string trim $reason]]
    }
  }
  close $source
}

proc verdict {key ok text} {
  global rows passed listed failed pending_file
  if {$ok} {
    incr passed
    puts "PASS $key: $text"
    if {[dict exists $rows $key]} {
      puts "STALE $key: row [lindex [dict get $rows $key] 0] of $pending_file lists it, but the item passes"
    }
  } elseif {[dict exists $rows $key] && [lindex [dict get $rows $key] 1] ne ""} {
    incr listed
    puts "PENDING $key: $text (listed: [lindex [dict get $rows $key] 1])"
  } elseif {[dict exists $rows $key]} {
    incr failed
    puts "FAIL $key: $text (row [lindex [dict get $rows $key] 0] of $pending_file gives no reason, so it lists nothing)"
  } else {
    incr failed
    puts "FAIL $key: $text"
  }
}

# An item that cannot be checked fails whatever the pending list says.
proc not_checked {key text} {
  global broken
  incr broken
  puts "FAIL $key: not checked, $text"
}

proc examples {items} {
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown ", ..."
  }
  return $shown
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
}

proc finish {} {
  global level passed listed failed broken timing
  set scope [expr {$timing ? "$::mode $::corner" : "layout"}]
  puts "route gate $level $scope: $passed passed, $listed pending, $failed failed, $broken not checked"
  exit [expr {$broken ? 2 : ($failed ? 1 : 0)}]
}

# count of markers in a report of the detailed router, which is empty when it found none
proc drc_markers {path} {
  need_file $path
  set source [open $path]
  set text [read $source]
  close $source
  set markers [regexp -all -line {^violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "$path holds no marker that can be read"
  }
  return $markers
}

set db_file $::env(CHECK_DB)
if {[catch {need_file $db_file; read_db $db_file} message]} {
  not_checked route-$level "the database could not be read: $message"
  finish
}
set block [ord::get_db_block]

if {!$timing} {
  set insts [$block getInsts]

  # macros: placed, inside the core, on the manufacturing grid, apart, and with no cell over them
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst $insts {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
  set faults {}
  set placed {}
  foreach macro $macros {
    set name [$macro getName]
    set status [$macro getPlacementStatus]
    if {$status ni {PLACED FIRM LOCKED}} {
      lappend faults "$name is $status"
      continue
    }
    set box [$macro getBBox]
    set corners_of_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    if {$grid > 0 && [llength [lmap coordinate $corners_of_box {expr {$coordinate % $grid ? 1 : [continue]}}]]} {
      lappend faults "$name is off the [ord::dbu_to_microns $grid] um grid"
    }
    lappend placed [list $name {*}$corners_of_box]
  }
  for {set i 0} {$i < [llength $placed]} {incr i} {
    foreach b [lrange $placed [expr {$i + 1}] end] {
      lassign [lindex $placed $i] a_name ax0 ay0 ax1 ay1
      lassign $b b_name bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend faults "$a_name overlaps $b_name"
      }
    }
  }
  set covered 0
  foreach inst $insts {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $placed {
      lassign $macro name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        incr covered
        break
      }
    }
  }
  if {$covered} {
    lappend faults "$covered cells overlap a macro"
  }
  if {[llength $macros] == 0} {
    not_checked route-$level-macros "the database holds no macro"
  } else {
    verdict route-$level-macros [expr {[llength $faults] == 0}] \
      [expr {[llength $faults] ? "faults [llength $faults]: [examples $faults]" : "[llength $macros] macros placed inside the core, on the grid, apart and clear of cells"}]
  }

  # supply pins, each on a supply net of its own kind
  set supply_pins 0
  set loose {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on no net"
      } elseif {[$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  if {$supply_pins == 0} {
    not_checked route-$level-supply-pins "no instance has a supply pin"
  } else {
    verdict route-$level-supply-pins [expr {[llength $loose] == 0}] \
      [expr {[llength $loose] ? "unconnected [llength $loose] of $supply_pins supply pins: [examples $loose]" : "all $supply_pins supply pins on their nets"}]
  }

  # each supply net in one piece
  set supply_nets [lsort [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : [continue]}}]]
  if {[llength $supply_nets] == 0} {
    not_checked route-$level-grid "the database holds no supply net"
  }
  foreach name $supply_nets {
    set error_file $out_dir/grid_$name.rpt
    file delete $error_file
    if {![catch {check_power_grid -net $name -error_file $error_file} message]} {
      verdict route-$level-grid-$name 1 "every shape of $name is connected"
    } elseif {[file exists $error_file]} {
      verdict route-$level-grid-$name 0 "parts of $name cut off from the rest: [drc_markers $error_file] ($error_file)"
    } else {
      not_checked route-$level-grid-$name "the grid check stopped: $message"
    }
  }

  # signal nets with two or more pins and no wire
  set nets 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
      lappend unrouted [$net getName]
    }
  }
  verdict route-$level-unrouted [expr {[llength $unrouted] == 0}] \
    [expr {[llength $unrouted] ? "without wires [llength $unrouted] of $nets signal nets: [examples $unrouted]" : "all $nets signal nets of two or more pins have wires"}]

  # markers of the detailed router, in its own report and in a fresh check of the final database
  set final_report $out_dir/route_drc_final.rpt
  file delete $final_report
  if {[catch {
    set router_markers [drc_markers $::env(CHECK_DRC)]
    drt::check_drc -output_file $final_report
    set final_markers [drc_markers $final_report]
  } message]} {
    not_checked route-$level-drc $message
  } else {
    verdict route-$level-drc [expr {$router_markers + $final_markers == 0}] \
      "markers $router_markers in the router's report ($::env(CHECK_DRC)), $final_markers in a fresh check of the database ($final_report)"
  }

  # rows of this level that name no item of the gate
  set keys [list route-$level-macros route-$level-supply-pins route-$level-unrouted route-$level-drc]
  foreach name $supply_nets {
    lappend keys route-$level-grid-$name
  }
  foreach item_mode $::env(CHECK_MODES) {
    lappend keys route-$level-unmatched-$item_mode route-$level-unconstrained-$item_mode
    foreach item_corner $::env(CHECK_CORNERS) {
      lappend keys route-$level-setup-$item_corner-$item_mode route-$level-hold-$item_corner-$item_mode
    }
  }
  foreach key [dict keys $rows] {
    if {[string match route-$level-* $key] && $key ni $keys} {
      puts "STALE $key: row [lindex [dict get $rows $key] 0] of $pending_file names no item of the gate"
    }
  }
  finish
}

# libraries of the corner; the top also reads the partition's timing view
set spef_file $::env(CHECK_SPEF)
set sdc_file $::env(CHECK_SDC)
if {[catch {
  read_liberty $::cell_lib/sg13g2_stdcell_$::env(CHECK_CELL_CORNER).lib
  read_liberty $kit/sg13g2_sram/lib/${sram_master}_$::env(CHECK_SRAM_CORNER).lib
  if {$level ne $partition_master} {
    need_file $::env(CHECK_VIEWS)/${partition_master}_$corner.lib
    read_liberty $::env(CHECK_VIEWS)/${partition_master}_$corner.lib
  }
  need_file $spef_file
  need_file $sdc_file
  if {[file mtime $spef_file] < [file mtime $db_file]} {
    error "the parasitics $spef_file are older than the database"
  }
  with_output_to_variable spef_messages {read_spef $spef_file}
  set spef_faults [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $spef_messages]
  if {[llength $spef_faults]} {
    error "reading $spef_file: [lindex $spef_faults 0]"
  }
} message]} {
  not_checked route-$level-timing-$corner-$mode $message
  finish
}

# Queries of the constraints that find nothing are recorded as the constraints are read. The
# timer itself resolves names given as plain strings with quiet queries, so those are left
# out; a quiet query written in the constraints is therefore not judged.
set empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query constraints_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [constraints_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
set ::clock_tree_built 1
set sdc_error [catch {with_output_to_variable sdc_messages {read_sdc $sdc_file}} message]
foreach query $queries {
  rename $query {}
  rename constraints_$query $query
}
if {$sdc_error} {
  if {[info exists sdc_messages]} {
    append message " [join [regexp -all -inline -line {^\[ERROR .*$} $sdc_messages]]"
  }
  not_checked route-$level-unmatched-$mode "the constraints $sdc_file stopped: $message"
  finish
}
set_propagated_clock [all_clocks]

# messages of the constraints, for the reader
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts "     $line"
  }
}
set not_found [regexp -all -inline -line {^.*not found.*$} $sdc_messages]
verdict route-$level-unmatched-$mode [expr {[llength $empty_queries] + [llength $not_found] == 0}] \
  [expr {[llength $empty_queries] + [llength $not_found] == 0 ? "every query of $sdc_file matches" : \
    "queries that match nothing [llength $empty_queries] ([examples $empty_queries]), objects not found [llength $not_found]"}]

# unconstrained endpoints, counted from the report, which lists each under its count
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
set endpoints {}
set unread {}
foreach line [split $report \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend endpoints $endpoint
  } elseif {[regexp {^\[(INFO|WARNING) } $line]} {
    puts "     $line"
  } elseif {[string trim $line] ne ""} {
    lappend unread $line
  }
}
if {[llength $unread]} {
  not_checked route-$level-unconstrained-$mode "unread lines in the report: [examples $unread]"
} elseif {$unconstrained != [llength $endpoints]} {
  not_checked route-$level-unconstrained-$mode "the report counts $unconstrained endpoints and lists [llength $endpoints]"
} else {
  lassign [split_unconstrained $endpoints] left explained
  foreach item $explained {
    puts "     listed by check_setup, not counted: $item"
  }
  verdict route-$level-unconstrained-$mode [expr {[llength $left] == 0}] \
    [expr {[llength $left] ? "unconstrained endpoints [llength $left]: [examples $left]" : "every endpoint is constrained"}]
}

# setup and hold: worst and total negative slack, failing endpoints
foreach check {setup hold} side {max min} {
  set key route-$level-$check-$corner-$mode
  set worst [worst_slack -$side]
  if {$worst > 1e6} {
    not_checked $key "no path is timed"
    continue
  }
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  verdict $key [expr {$worst >= 0}] [format "WNS %.3f ns, TNS %.3f ns, failing endpoints %d" $worst $total $count]
  if {$worst < 0} {
    report_checks -path_delay $side -slack_max 0 -format end -group_path_count 10 -digits 3
  }
}
finish
