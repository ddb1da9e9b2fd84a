set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the standard-cell Liberty that sign-off times with, the flow platform\'s copy
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set level $::env(GROWTH_LEVEL)
set stage $::env(GROWTH_STAGE)
set database $::env(GROWTH_DB)
set table $::env(GROWTH_TABLE)

# Kinds of the cells that the flow adds, by the names that its steps give them and by master.
# Cells with any other name come from synthesis and count as logic. At the partition's global
# placement the placer's own repairs of slew, load and fanout are named rebuffer too. The ECO
# stage renames its cells eco_<kind>_N; release 1.1's ECO stages named theirs eco_cell_N and
# eco_buffer_N, which count as limits.
set name_kinds {
  clock  {^(clkbuf|clkload)_|^clock_[a-z_]*[0-9]+$}
  hold   {^(eco_)?hold_?[0-9]+$}
  setup  {^(rebuffer|split|clone|gate_clone|remap)[0-9]+$|^eco_setup_[0-9]+$}
  limits {^(load_slew|load_cap|fanout|max_length|max_cap|wire)[0-9]+$|^eco_limits_[0-9]+$|^eco_(cell|buffer)_[0-9]+$}
  ports  {^(input|output)[0-9]+$}
  trunk  {^trunk_[a-z_]+[0-9]+$}
}
set kinds {logic scan clock hold setup limits trunk ports ties antenna}
set apart {fill taps}

# a name in the form that the flow's steps give, which no kind above claims, stops the count
set made_name {^[A-Za-z]+(_[A-Za-z]+)*_?[0-9]+$}

proc kind_of {name master} {
  global name_kinds made_name
  set leaf [lindex [split $name /] end]
  set master_name [$master getName]
  if {[string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} {
    return fill
  }
  if {[string match -nocase *tap* $master_name]} {
    return taps
  }
  if {$master_name eq "sg13g2_antennanp"} {
    return antenna
  }
  if {[string match sg13g2_tie* $master_name]} {
    return ties
  }
  if {![string match sg13g2_* $master_name]} {
    error "$name is a $master_name, which is no cell of the kit"
  }
  dict for {kind pattern} $name_kinds {
    if {[regexp $pattern $leaf]} {
      return $kind
    }
  }
  # the logic of a functional ECO (eco_N in its unit) counts as logic
  if {[regexp $made_name $leaf] && ![regexp {^eco_[0-9]+$} $leaf]} {
    error "$name ($master_name) has the name of an added cell of no known kind"
  }
  return logic
}

# name pattern for the detail lines: the leading word of an added cell's name
proc pattern_of {name kind} {
  set leaf [lindex [split $name /] end]
  if {$kind ne "logic" && [regexp {^([A-Za-z]+(_[A-Za-z]+)*?)_?[0-9]} $leaf -> word]} {
    return $word
  }
  return "(synthesized)"
}

proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# area of a cell without its scan part, and the scan part above its plain twin
proc split_area {master_name cell_area} {
  if {![regexp {^sg13g2_s(dfrbpq?_[0-9]+)$} $master_name -> plain]} {
    return [list $cell_area 0.0]
  }
  set twin [[ord::get_db] findMaster sg13g2_$plain]
  if {$twin eq "NULL"} {
    error "no plain twin of $master_name"
  }
  set extra [expr {$cell_area - [area_of $twin]}]
  return [list [expr {$cell_area - $extra}] $extra]
}

# totals of a list of cells {name {master kind area}}; a scan flip-flop counts in logic and
# again in scan with its scan part, so that growth, which counts cells, leaves scan out
proc totals {cells} {
  global kinds apart
  foreach kind [concat $kinds $apart growth] {
    set result(count,$kind) 0
    set result(area,$kind) 0.0
  }
  dict for {name entry} $cells {
    lassign $entry master kind cell_area
    lassign [split_area $master $cell_area] own extra
    incr result(count,$kind)
    set result(area,$kind) [expr {$result(area,$kind) + $own}]
    if {$extra > 0.0} {
      incr result(count,scan)
      set result(area,scan) [expr {$result(area,scan) + $extra}]
    }
  }
  foreach kind $kinds {
    if {$kind ne "scan"} {
      incr result(count,growth) $result(count,$kind)
    }
    set result(area,growth) [expr {$result(area,growth) + $result(area,$kind)}]
  }
  return [array get result]
}

# Buffer trees of the final layout: from each net that a port or a cell other than a repeater
# drives, through every repeater down to the first other pins. A tree needs at least one repeater for every 7 sinks beyond the
# fanout limit of 8, and one for every 500 um from its driver to its farthest sink, the
# spacing of the partition's wire-length repair and of the clock trunks. The repeaters above
# the larger of the two, hold cells and port buffers apart, are the most that the tree could
# do without; on a tree with under a nanosecond of setup slack some may serve its paths.
set fanout_limit 8
set repeater_spacing 500.0

# buffers and delay cells outside the clock trees, and the inverters that the flow adds;
# an inverter of synthesis is logic
proc is_repeater {inst cells} {
  if {![dict exists $cells [$inst getName]]} {
    return 0
  }
  lassign [dict get $cells [$inst getName]] master kind
  return [repeater_master $master $kind]
}

proc repeater_master {master kind} {
  if {$kind in {clock fill}} {
    return 0
  }
  return [expr {[regexp {^sg13g2_(buf|dlygate)} $master] || ([regexp {^sg13g2_inv_} $master] && $kind ne "logic")}]
}

proc pin_centre {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_centre {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [pin_centre $driver]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return {}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc slack_bin {slack} {
  if {![string is double -strict $slack] || $slack > 1e20} {
    return none
  }
  foreach limit {0.5 1.0 2.0} {
    if {$slack < $limit} {
      return "<$limit"
    }
  }
  return ">=2.0"
}

proc report_repeaters {cells file} {
  global fanout_limit repeater_spacing level
  set block [ord::get_db_block]
  set bins {<0.5 <1.0 <2.0 >=2.0 none}
  set bin_count {}
  set bin_area {}

  # each repeater by kind and by the worst setup slack at its output
  dict for {name entry} $cells {
    lassign $entry master kind cell_area
    if {![repeater_master $master $kind]} {
      continue
    }
    set net [output_net [$block findInst $name]]
    if {$net eq "NULL"} {
      continue
    }
    set bin [slack_bin [get_property [sta::db_to_sta_pin [$net getFirstOutput]] slack_max]]
    dict incr bin_count [list $kind $bin]
    dict set bin_area [list $kind $bin] [expr {([dict exists $bin_area [list $kind $bin]] ? [dict get $bin_area [list $kind $bin]] : 0.0) + $cell_area}]
  }

  # trees, gathered by the name of their root net, or of the register that drives it, with
  # bit indices left out
  set groups {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_repeater [$driver getInst] $cells]} {
      continue
    }
    set repeaters 0
    set holds 0
    set repeater_area 0.0
    set depth 0
    set sinks {}
    set stack [list [list $net 0]]
    while {[llength $stack] > 0} {
      lassign [lindex $stack end] tree_net level_depth
      set stack [lrange $stack 0 end-1]
      foreach iterm [$tree_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![is_repeater $inst $cells]} {
          lappend sinks $iterm
          continue
        }
        lassign [dict get $cells [$inst getName]] master kind cell_area
        if {$kind in {hold ports}} {
          incr holds
        } else {
          incr repeaters
          set repeater_area [expr {$repeater_area + $cell_area}]
        }
        set depth [expr {max($depth, $level_depth + 1)}]
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend stack [list $next [expr {$level_depth + 1}]]
        }
      }
    }
    if {$repeaters + $holds == 0 || [llength $sinks] == 0} {
      continue
    }

    set origin [driver_centre $net]
    set farthest 0.0
    set slack INF
    set slew 0.0
    foreach sink $sinks {
      lassign [pin_centre $sink] x y
      if {[llength $origin] == 2} {
        set farthest [expr {max($farthest, abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]))}]
      }
      set pin [sta::db_to_sta_pin $sink]
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && ($slack eq "INF" || $pin_slack < $slack)} {
        set slack $pin_slack
      }
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set sink_count [llength $sinks]
    set bound [expr {max($sink_count > $fanout_limit ? int(ceil(($sink_count - $fanout_limit) / double($fanout_limit - 1))) : 0,
                         int($farthest / $repeater_spacing))}]
    set excess [expr {max(0, $repeaters - $bound)}]
    set excess_area [expr {$repeaters > 0 ? $excess * $repeater_area / $repeaters : 0.0}]
    set slack_free [expr {$slack eq "INF" || $slack >= 1.0}]
    set near [expr {$repeaters > 0 && $farthest <= 100.0 && $sink_count <= $fanout_limit}]

    set root_name [$net getName]
    if {$driver ne "NULL" && [regexp {^sg13g2_s?dfrbp} [[[$driver getInst] getMaster] getName]]} {
      set root_name [[$driver getInst] getName]
    }
    set group [regsub -all {\[[0-9]+\]} [string map {\\ {}} $root_name] {[*]}]
    if {![dict exists $groups $group]} {
      dict set groups $group {trees 0 repeaters 0 holds 0 area 0.0 depth 0 sinks 0 farthest 0.0 bound 0 excess 0 excess_area 0.0
        free_excess 0 free_excess_area 0.0 near_trees 0 near_repeaters 0 near_area 0.0 slack INF slew 0.0}
    }
    set entry [dict get $groups $group]
    dict incr entry trees
    dict incr entry repeaters $repeaters
    dict incr entry holds $holds
    dict set entry area [expr {[dict get $entry area] + $repeater_area}]
    dict set entry depth [expr {max([dict get $entry depth], $depth)}]
    dict incr entry sinks $sink_count
    dict set entry farthest [expr {max([dict get $entry farthest], $farthest)}]
    dict incr entry bound $bound
    dict incr entry excess $excess
    dict set entry excess_area [expr {[dict get $entry excess_area] + $excess_area}]
    if {$slack_free} {
      dict incr entry free_excess $excess
      dict set entry free_excess_area [expr {[dict get $entry free_excess_area] + $excess_area}]
    }
    if {$near} {
      dict incr entry near_trees
      dict incr entry near_repeaters $repeaters
      dict set entry near_area [expr {[dict get $entry near_area] + $repeater_area}]
    }
    if {$slack ne "INF" && ([dict get $entry slack] eq "INF" || $slack < [dict get $entry slack])} {
      dict set entry slack $slack
    }
    dict set entry slew [expr {max([dict get $entry slew], $slew)}]
    dict set groups $group $entry
  }

  set output [open $file w]
  puts $output "$level repeaters (buffers and delay cells outside the clock trees, added inverters) by kind and worst setup slack at the output (ns), count and um2"
  puts $output [format "%-8s %s" kind [join [lmap bin $bins {format %18s $bin}] ""]]
  foreach kind {logic setup limits trunk ports hold} {
    puts $output [format "%-8s %s" $kind [join [lmap bin $bins {
      set key [list $kind $bin]
      format %18s [format "%d %.0f" [expr {[dict exists $bin_count $key] ? [dict get $bin_count $key] : 0}] \
        [expr {[dict exists $bin_area $key] ? [dict get $bin_area $key] : 0.0}]]
    }] ""]]
  }

  set totals {trees 0 repeaters 0 holds 0 area 0.0 bound 0 excess 0 excess_area 0.0 free_excess 0 free_excess_area 0.0
    near_trees 0 near_repeaters 0 near_area 0.0}
  dict for {group entry} $groups {
    foreach key [dict keys $totals] {
      dict set totals $key [expr {[dict get $totals $key] + [dict get $entry $key]}]
    }
  }
  puts $output ""
  puts $output [format "%s buffer trees: %d, with %d repeaters (%.0f um2) besides %d hold cells and port buffers" \
    $level [dict get $totals trees] [dict get $totals repeaters] [dict get $totals area] [dict get $totals holds]]
  puts $output [format "needed by fanout and distance at least %d; above that %d (%.0f um2), of which %d (%.0f um2) on trees with 1 ns of setup slack or more, or none" \
    [dict get $totals bound] [dict get $totals excess] [dict get $totals excess_area] [dict get $totals free_excess] [dict get $totals free_excess_area]]
  puts $output [format "trees of at most %d sinks, all within 100 um of the driver: %d, with %d repeaters (%.0f um2)" \
    $fanout_limit [dict get $totals near_trees] [dict get $totals near_repeaters] [dict get $totals near_area]]
  puts $output ""
  puts $output [format "%-52s %6s %9s %9s %10s %6s %7s %8s %7s %7s %10s %8s %6s" group trees repeaters "hold+port" um2 depth sinks \
    farthest needed above "above um2" slack slew]
  set order [lsort -integer -decreasing -index 1 [lmap group [dict keys $groups] {list $group [dict get $groups $group excess]}]]
  foreach item [lrange $order 0 39] {
    set group [lindex $item 0]
    set entry [dict get $groups $group]
    set slack [dict get $entry slack]
    puts $output [format "%-52s %6d %9d %9d %10.0f %6d %7d %8.0f %7d %7d %10.0f %8s %6.3f" [string range $group 0 51] \
      [dict get $entry trees] [dict get $entry repeaters] [dict get $entry holds] [dict get $entry area] [dict get $entry depth] \
      [dict get $entry sinks] [dict get $entry farthest] [dict get $entry bound] [dict get $entry excess] \
      [dict get $entry excess_area] [if {$slack eq "INF"} {string cat none} {format %.3f $slack}] [dict get $entry slew]]
  }
  close $output
}

if {[catch {
  if {![file exists $database]} {
    set output [open $table a]
    puts $output [format "%-12s missing  %s" $stage $database]
    close $output
    error "no database $database"
  }

  # the final layout is also timed, at the slow corner in the functional mode as sign-off
  # times it, with the flow's own extraction
  set timed [expr {[info exists ::env(GROWTH_SPEF)] && $::env(GROWTH_SPEF) ne ""}]
  if {$timed} {
    read_liberty $::cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    if {$level eq "hekat_sfe"} {
      read_liberty $::env(GROWTH_VIEWS)/sfe_port_slow.lib
    }
  }

  # a synthesized netlist is linked against the abstracts, a layout read as it is
  if {[string match *.v $database]} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
    if {$level eq "hekat_sfe"} {
      read_lef $::env(GROWTH_VIEWS)/sfe_port.lef
    }
    read_verilog $database
    link_design $level
  } else {
    read_db $database
  }
  set db [ord::get_db]
  set block [ord::get_db_block]

  set macros 0
  set detail_count {}
  set detail_area {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    set name [$inst getName]
    set kind [kind_of $name $master]
    set cell_area [area_of $master]
    dict set cells $name [list [$master getName] $kind $cell_area]
    set key [list $kind [pattern_of $name $kind] [$master getName]]
    dict incr detail_count $key
    dict set detail_area $key [expr {([dict exists $detail_area $key] ? [dict get $detail_area $key] : 0.0) + $cell_area}]
  }
  array set now [totals $cells]

  # cells of the stage before: what each kind gained, and the cells that changed master, the
  # scan swap apart
  set previous {}
  set previous_list [expr {[info exists ::env(GROWTH_PREVIOUS_LIST)] ? $::env(GROWTH_PREVIOUS_LIST) : ""}]
  if {$previous_list ne ""} {
    set input [open $previous_list]
    foreach line [split [string trimright [read $input] \n] \n] {
      lassign [split $line \t] name master kind cell_area
      if {![string is double -strict $cell_area]} {
        error "unparsed line of $previous_list: $line"
      }
      dict set previous $name [list $master $kind $cell_area]
    }
    close $input
    array set before [totals $previous]
  }
  set resized 0
  set resized_area 0.0
  dict for {name entry} $cells {
    if {![dict exists $previous $name]} {
      continue
    }
    lassign $entry master kind cell_area
    lassign [dict get $previous $name] old_master old_kind old_area
    if {$master eq $old_master || [regsub {^sg13g2_s} $master sg13g2_] eq $old_master} {
      continue
    }
    incr resized
    set resized_area [expr {$resized_area + $cell_area - $old_area}]
  }

  # rows of the table: counts and area, then what the stage changed
  set columns [concat $kinds growth resized $apart]
  set output [open $table a]
  if {[file size $table] == 0} {
    puts $output [format "%-12s %-7s %s" stage measure [join [lmap column $columns {format %10s $column}] ""]]
  }
  puts $output [format "%-12s %-7s %s" $stage cells [join [lmap column $columns {
    format %10s [if {$column eq "resized"} {string cat -} {set now(count,$column)}]
  }] ""]]
  puts $output [format "%-12s %-7s %s" $stage um2 [join [lmap column $columns {
    format %10s [if {$column eq "resized"} {string cat -} {format %.1f $now(area,$column)}]
  }] ""]]
  if {[llength [array names before]] > 0} {
    puts $output [format "%-12s %-7s %s" $stage +cells [join [lmap column $columns {
      format %10s [if {$column eq "resized"} {set resized} {format %+d [expr {$now(count,$column) - $before(count,$column)}]}]
    }] ""]]
    puts $output [format "%-12s %-7s %s" $stage +um2 [join [lmap column $columns {
      set change [expr {$column eq "resized" ? $resized_area : $now(area,$column) - $before(area,$column)}]
      format %10s [format %+.1f [expr {abs($change) < 0.05 ? 0.0 : $change}]]
    }] ""]]
  }
  close $output

  # this stage's cells for the next
  set output [open $::env(GROWTH_LIST) w]
  dict for {name entry} $cells {
    puts $output [join [concat [list $name] $entry] \t]
  }
  close $output

  # Power by kind from sign-off's table of instances, where a run gave one. A driver carries
  # the switching power of the net that it drives.
  if {[info exists ::env(GROWTH_POWER)] && $::env(GROWTH_POWER) eq ""} {
    set output [open $table a]
    puts $output [format "%-12s %-7s %s" $stage mW "no power table of a sign-off run"]
    close $output
  } elseif {[info exists ::env(GROWTH_POWER)]} {
    dict for {name entry} $cells {
      set kind_by_name([string map {\\ {}} $name]) [lindex $entry 1]
    }
    foreach column $columns {
      set power($column) 0.0
    }
    set matched 0
    set input [open $::env(GROWTH_POWER)]
    gets $input heading
    if {[lindex [split $heading \t] 0] ne "instance" || [lindex [split $heading \t] 5] ne "total_w"} {
      error "unexpected heading of $::env(GROWTH_POWER): $heading"
    }
    while {[gets $input line] >= 0} {
      lassign [split $line \t] name cell internal switching leakage total
      if {![string is double -strict $total]} {
        error "unparsed line of $::env(GROWTH_POWER): $line"
      }
      if {![info exists kind_by_name($name)]} {
        set master [$db findMaster $cell]
        if {$master eq "NULL" || ![$master isBlock]} {
          error "$name of the power table is no cell of $database"
        }
        continue
      }
      set kind $kind_by_name($name)
      set power($kind) [expr {$power($kind) + $total}]
      if {$kind ni $apart} {
        set power(growth) [expr {$power(growth) + $total}]
      }
      incr matched
    }
    close $input
    if {$matched != [dict size $cells]} {
      error "the power table holds $matched of the [dict size $cells] cells of $database"
    }
    set output [open $table a]
    puts $output [format "%-12s %-7s %s" $stage mW [join [lmap column $columns {
      format %10s [if {$column in {scan resized}} {string cat -} {format %.3f [expr {1000 * $power($column)}]}]
    }] ""]]
    close $output
  }

  if {$timed} {
    read_spef $::env(GROWTH_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(GROWTH_SDC)
    set_propagated_clock [all_clocks]
    report_repeaters $cells $::env(GROWTH_TREES)
  }

  # detail by kind, name pattern and master
  puts [format "%s %s: %d cells, %.1f um2 without fill and taps; %d macros" $level $stage $now(count,growth) $now(area,growth) $macros]
  foreach key [lsort [dict keys $detail_count]] {
    lassign $key kind pattern master
    puts [format "%-8s %-20s %-24s %7d %12.1f" $kind $pattern $master [dict get $detail_count $key] [dict get $detail_area $key]]
  }
} message]} {
  puts "FAIL $level $stage: $message"
  exit 1
}
exit
