set_thread_count $::env(FLOW_THREADS)
source flow/plan.tcl
source tools/router_options.tcl

set level $::env(FLOW_LEVEL)
set place_dir $::env(FLOW_DIR)
set level_dir [file dirname $place_dir]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries of one corner, or of several, each in a corner of its own
set corners slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corners $::env(FLOW_CORNER)
}
set corner [lindex $corners 0]
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
# The standard-cell Liberty that sign-off times with: the flow platform's copy (revision 0.1.3),
# not the kit's newer one (0.1.4), so that every stage repairs the delays that sign-off will see.
set cell_liberty_dir $platform/lib
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $name]
  }
  lassign [dict get $corner_names $name] cell_corner sram_corner
  read_liberty {*}$corner_option $cell_liberty_dir/sg13g2_stdcell_$cell_corner.lib
  read_liberty {*}$corner_option $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
  if {$level eq "hekat_sfe"} {
    read_liberty {*}$corner_option $::env(FLOW_PORT_VIEWS)/${partition_master}_$name.lib
  }
}

proc library_lefs {} {
  global kit level sram_master partition_master
  set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/$sram_master.lef]
  if {$level eq "hekat_sfe"} {
    lappend lefs $::env(FLOW_PORT_VIEWS)/$partition_master.lef
  }
  return $lefs
}

proc read_libraries_lef {} {
  foreach lef [library_lefs] {
    read_lef $lef
  }
}

# The platform's wire values, with the technology LEF's cut resistances in place of its own,
# which are a tenth of them; Via3, which the LEF leaves out, as its neighbours. Sign-off sets
# the same cut resistances in its database before it extracts.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Sign-off times the slow corner with the extracted capacitance scaled by 1.12 and the fast
# corner by 0.88, resistance unchanged; estimates and extracted wires are scaled alike here,
# so that each corner is repaired on the wires that sign-off will time.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc set_wire_values {} {
  global platform corners capacitance_scale
  set file [open $platform/setRC.tcl]
  set settings [read $file]
  close $file
  foreach name $corners {
    set scale [dict get $capacitance_scale $name]
    set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    foreach line [split $settings "\n"] {
      if {![regexp {^\s*(set_(layer|wire)_rc)\s+(.*)$} $line -> command kind arguments]} {
        continue
      }
      set arguments [regexp -inline -all {\S+} $arguments]
      set index [lsearch -exact $arguments -capacitance]
      if {$index >= 0} {
        lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $scale}]
      }
      $command {*}$arguments {*}$option
    }
    dict for {layer ohms} $::cut_resistance {
      if {$layer ne "Cont"} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] {*}$option
      }
    }
  }
  dict for {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# the extracted wires of a corner: a copy of the SPEF with its capacitance unit scaled
proc write_corner_parasitics {spef name folder} {
  set scale [dict get $::capacitance_scale $name]
  set copy $folder/[file rootname [file tail $spef]]_$name.spef
  set input [open $spef]
  set output [open $copy w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  return $copy
}

# Routed wires are extracted by OpenROAD from a DEF of the database, in a session of its own,
# as sign-off extracts them. The router's own extraction of the same layout gave 2.7% more wire
# capacitance, most of it at the vias, and setup up to 0.14 ns worse than sign-off's (runs
# correlation-1 and correlation-2).
proc extract_routed_wires {spef} {
  global platform place_dir
  set name [file rootname [file tail $spef]]
  set ::env(FLOW_EXTRACT_LEFS) [library_lefs]
  set ::env(FLOW_EXTRACT_DEF) $place_dir/$name.extract.def
  set ::env(FLOW_EXTRACT_RULES) $platform/IHP_rcx_patterns.rules
  set ::env(FLOW_EXTRACT_SPEF) $spef
  set openroad [expr {[info exists ::env(FLOW_OPENROAD)] ? $::env(FLOW_OPENROAD) : "openroad"}]
  set log $place_dir/logs/extract_$name.log
  file mkdir [file dirname $log]
  file delete $spef
  write_def $::env(FLOW_EXTRACT_DEF)
  if {[catch {exec $openroad -no_init -threads $::env(FLOW_THREADS) -exit flow/extract.tcl > $log 2>@1}] ||
      ![file exists $spef]} {
    error "extraction of $::env(FLOW_EXTRACT_DEF) failed, see $log"
  }
  file delete $::env(FLOW_EXTRACT_DEF)
}

proc read_corner_parasitics {spef} {
  global corners place_dir
  foreach name $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    read_spef {*}$option [write_corner_parasitics $spef $name $place_dir]
  }
}

proc load_timing {} {
  # scan enable stays free, so that shift paths and its own are timed and repaired too
  set ::scan_free 1
  read_sdc $::env(FLOW_SDC)
  set_wire_values
  set_dont_use $::flow_dont_use
}
set flow_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set hold_padding_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# behind the clock tree: the port budgets follow the tree, so the constraints are read once
# wires are estimated (-placement, -global_routing) or extracted (a SPEF file)
proc load_clocked_timing {parasitics} {
  set_wire_values
  set_dont_use $::flow_dont_use
  set ::scan_free 1
  set ::clock_tree_built 1
  foreach pass {1 2} {
    if {[string match *.spef $parasitics]} {
      read_corner_parasitics $parasitics
    } else {
      estimate_parasitics $parasitics
    }
    if {$pass == 1} {
      read_sdc $::env(FLOW_SDC)
      set_propagated_clock [all_clocks]
    }
  }
}

# The scheduler stands in the strip beside the SRAM column, whose Metal2 and Metal4 tracks it
# shares with every net between the partition's bands. A site of room on each side of its cells
# keeps its density there below the rest's.
proc pad_scheduler {} {
  global level partition_master
  if {$level ne $partition_master} {
    return
  }
  set cells [lmap inst [[ord::get_db_block] getInsts] {expr {[string match u_sched/* [$inst getName]] ? [$inst getName] : [continue]}}]
  set_placement_padding -instances [get_cells $cells] -left 1 -right 1
}

# Buffers that the repairs put on a net whose loads, at most the fanout limit, all stand within
# reach of its driver are taken out where the driver's paths have slack to spare, and the driver
# takes the loads again. The nets are returned.
proc remove_near_buffers {reach fanout least_slack} {
  set block [ord::get_db_block]
  set pattern {^(rebuffer|split|load_slew|load_cap|fanout|max_length|max_cap|wire)[0-9]+$}
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[regexp $pattern [lindex [split [$driver_inst getName] /] end]] || [$driver_inst isDoNotTouch]} {
      continue
    }
    set buffers {}
    set sinks {}
    set stack [list $net]
    set plain 1
    while {[llength $stack] > 0} {
      set tree_net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$tree_net ne $net && [llength [$tree_net getBTerms]] > 0} {
        set plain 0
      }
      foreach iterm [$tree_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $pattern [lindex [split [$inst getName] /] end]] && ![$inst isDoNotTouch]} {
          if {![string match sg13g2_buf_* $master]} {
            set plain 0
          }
          lappend buffers $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend stack [$output getNet]
            }
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $buffers] == 0 || !$plain || [llength $sinks] > $fanout} {
      continue
    }
    set origin [$driver_inst getLocation]
    set far 0
    foreach sink $sinks {
      set location [[$sink getInst] getLocation]
      if {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1]) > [ord::microns_to_dbu $reach]} {
        set far 1
        break
      }
    }
    set slack [get_property [sta::db_to_sta_pin $driver] slack_max]
    if {$far || ([string is double -strict $slack] && $slack < $least_slack)} {
      continue
    }
    lappend found [list $net $buffers $sinks]
  }

  set removed 0
  set nets {}
  foreach tree $found {
    lassign $tree net buffers sinks
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    foreach inst $buffers {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
          set inner [$output getNet]
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $inner
          break
        }
      }
    }
    incr removed [llength $buffers]
    lappend nets $net
  }
  puts "buffers of near loads removed: $removed on [llength $found] nets"
  return $nets
}

# the drivers of these nets one size larger where a load's slew is over the given value
proc upsize_slow_drivers {nets slew_limit} {
  estimate_parasitics -global_routing
  set upsized 0
  foreach net $nets {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
      }
    }
    if {$worst <= $slew_limit} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
      continue
    }
    foreach larger {2 4 8} {
      set bigger [[ord::get_db] findMaster ${family}_$larger]
      if {$larger > $size && $bigger ne "NULL"} {
        $inst swapMaster $bigger
        incr upsized
        break
      }
    }
  }
  puts "drivers upsized for slew: $upsized"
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

# worst and total slack of each corner, printed and kept in the stage's reports, and the worst
# endpoints, setup at the slow corner and hold at the fast one, for the correlation with sign-off
proc report_slack {stage} {
  global corners place_dir
  file mkdir $place_dir/reports
  set output [open $place_dir/reports/slack_$stage.txt w]
  foreach name $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    set line [format "%s %s setup %.3f ns, tns %.3f ns; hold %.3f ns, tns %.3f ns" $stage $name \
      [worst_slack -max {*}$option] [total_negative_slack -max {*}$option] \
      [worst_slack -min {*}$option] [total_negative_slack -min {*}$option]]
    puts $line
    puts $output $line
  }
  close $output

  foreach {name delay} {slow max fast min} {
    if {$name ni $corners} {
      continue
    }
    set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    set output [open $place_dir/reports/endpoints_${stage}_$name.tsv w]
    foreach path [find_timing_paths {*}$option -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
      puts $output [format "%s\t%.4f\t%s\t%s" $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    close $output
  }
}
