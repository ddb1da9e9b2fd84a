lassign $argv report netlist partition_report partition_netlist

proc read_chains {path} {
  set chains {}
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) clock \S+ registers (\d+)} $line -> index count]} {
      dict set chains $index [list own $count]
    } elseif {[regexp {^chain (\d+) partition (\S+) scan_in\[(\d+)\]} $line -> index instance bit]} {
      dict set chains $index [list partition $bit]
    } elseif {[string trim $line] ne ""} {
      error "$path: unread line: $line"
    }
  }
  close $file
  if {[dict size $chains] == 0} {
    error "$path: no chains"
  }
  return $chains
}

proc scan_registers {path} {
  set file [open $path r]
  set count [regexp -all -line {^\s*sg13g2_sdfrbpq?_\d+\s} [read $file]]
  close $file
  return $count
}

# the registers of a level's own chains against its netlist
proc own_total {chains path} {
  set total 0
  dict for {index chain} $chains {
    lassign $chain kind count
    if {$kind eq "own"} {
      incr total $count
    }
  }
  set found [scan_registers $path]
  if {$total != $found} {
    error "the scan report lists $total registers in the chains, $path holds $found scan registers"
  }
}

set chains [read_chains $report]
own_total $chains $netlist
if {$partition_report ne ""} {
  set partition_chains [read_chains $partition_report]
  own_total $partition_chains $partition_netlist
}

# one length a line in chain order, a partition's chain from the partition's report
for {set index 0} {$index < [dict size $chains]} {incr index} {
  if {![dict exists $chains $index]} {
    error "$report: no chain $index"
  }
  lassign [dict get $chains $index] kind value
  if {$kind eq "own"} {
    puts $value
  } else {
    if {$partition_report eq "" || ![dict exists $partition_chains $value]} {
      error "$report: chain $index needs the partition's chain $value"
    }
    puts [lindex [dict get $partition_chains $value] 1]
  }
}
